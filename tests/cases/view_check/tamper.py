#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def shift_table(lines, pin, timing, table, shift):
    start = lines.index(f'    pin("{pin}") {{')
    end = next(i for i in range(start + 1, len(lines)) if lines[i].startswith("    pin("))
    typed = next(i for i in range(start, end) if lines[i].strip() == f"timing_type : {timing};")
    opened = next(i for i in range(typed, end) if lines[i].strip().startswith(f"{table}("))
    values = next(i for i in range(opened, end) if lines[i].strip().startswith("values("))
    numbers = re.search(r'values\("([^"]*)"\)', lines[values]).group(1)
    shifted = ",".join(f"{float(number) + shift:.5f}" for number in numbers.split(","))
    lines[values] = lines[values].replace(numbers, shifted)
    return f"{table} of {pin} ({timing}) shifted by {shift} ns"


def rename_pin(lines, old, new):
    found = [i for i, line in enumerate(lines) if line == f'    pin("{old}") {{']
    if len(found) != 1:
        raise SystemExit(f"tamper: pin {old} is not found once")
    lines[found[0]] = f'    pin("{new}") {{'
    return f"pin {old} renamed {new}"


def main():
    source, target, kind = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    lines = source.read_text().split("\n")
    try:
        if kind == "shift":
            pin, timing, table, shift = sys.argv[4:8]
            change = shift_table(lines, pin, timing, table, float(shift))
        elif kind == "rename":
            change = rename_pin(lines, *sys.argv[4:6])
        else:
            raise SystemExit("tamper: shift or rename expected")
    except (ValueError, StopIteration, AttributeError):
        raise SystemExit(f"tamper: {' '.join(sys.argv[3:])} does not match {source}")
    target.write_text("\n".join(lines))
    print(f"{target}: {change}")


if __name__ == "__main__":
    main()
