#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path


def main():
    kind, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
    if kind == "rtl":
        shutil.rmtree(target, ignore_errors=True)
        shutil.copytree(source, target)
        # the skid count keeps its own value while the output is idle, so
        # without its reset it stays unknown, and rast_valid with it
        merge = target / "hx_merge.sv"
        text = merge.read_text()
        line = "      skid_count <= 2'd0;\n"
        if text.count(line) != 1:
            raise SystemExit(f"remove_reset: {line.strip()} is not found once in {merge}")
        merge.write_text(text.replace(line, "", 1))
        print(f"{target}: reset of u_merge.skid_count removed")
    elif kind == "netlist":
        text = source.read_text()
        pattern = re.compile(r"(?m)(^\s*\w+\s+\\u_merge\.skid_count\[\d\]\S*\s+\([^;]*?\.RESET_B\()([^()]*)(\))")
        text, count = pattern.subn(r"\g<1>1'b1\3", text)
        if not count:
            raise SystemExit(f"remove_reset: no u_merge.skid_count flop with RESET_B in {source}")
        target.write_text(text)
        print(f"{target}: RESET_B of {count} u_merge.skid_count flops tied high")
    else:
        raise SystemExit("remove_reset: rtl or netlist expected")


if __name__ == "__main__":
    main()
