#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from scan_shift import Design, Netlist, NetlistError, check_icarus, kit_paths, read_models, simulation_netlist  # noqa: E402

BENCH = Path(__file__).resolve().parent / "xcheck_tb.sv"
CORE_SAMPLES = 400
RING_SAMPLES = 60
TIMEOUT = 1800


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of hornet_hex, RTL or netlist")
    parser.add_argument("--netlist", help="gate-level netlist instead of the RTL")
    parser.add_argument("--rtl-dir", default="rtl", help="folder that replaces rtl/ in the file list of design.json")
    parser.add_argument("--work", default="build/xcheck", help="folder for the build and the logs")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        check_icarus()
        cells, sram = kit_paths()
        design = json.loads(Path("design.json").read_text())
        sram_files = [sram / f"{macro}.v" for macro in design["macros"]]
        sram_files += sorted(sram.glob("*core_behavioral*bm_bist*.v"))
        if args.netlist:
            models = read_models([cells / "sg13g2_stdcell.v"] + sorted(sram.glob("RM_IHPSG13_*.v")))
            simulation_netlist(args.netlist, Design(Netlist(args.netlist), models), models, work)
            sources = [work / "cells.v", work / "netlist.v"]
        else:
            sources = [Path(args.rtl_dir) / Path(name).relative_to("rtl") if name.startswith("rtl/") else Path(name)
                       for name in design["files"]]
        sources += [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"] + sram_files + [BENCH]
        for source in sources:
            if not source.exists():
                raise NetlistError(f"{source} is missing")

        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "xcheck_tb", "-o", str(work / "xcheck.vvp")]
        with open(work / "iverilog.log", "w") as log:
            result = subprocess.run(command + [str(source.resolve()) for source in sources],
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        if result.returncode:
            errors = [line for line in (work / "iverilog.log").read_text().splitlines()
                      if re.search(r": (syntax error|error:)|error\(s\) during|assert|Abort", line)]
            for line in errors[:20]:
                print(line)
            raise NetlistError(f"iverilog cannot build the bench ({len(errors)} error lines, {work / 'iverilog.log'})")

        with open(work / "vvp.log", "w") as log:
            result = subprocess.run(["vvp", "-n", str(work / "xcheck.vvp")], cwd=work,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        text = (work / "vvp.log").read_text()
    except (NetlistError, OSError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        return 1

    unknowns = re.findall(r"^XCHECK X (\S+) at (\d+) ps$", text, flags=re.M)
    done = re.search(r"^XCHECK DONE (\d+) (\d+) (\d+)$", text, flags=re.M)
    first = {}
    for name, time in unknowns:
        first.setdefault(name, int(time))
    for name, time in first.items():
        print(f"FAIL {name} is x or z at {time / 1000:.3f} ns")
    if result.returncode or not done:
        print(f"FAIL the simulation did not finish (exit {result.returncode}, {work / 'vvp.log'})")
        return 1
    core, ring, count = (int(value) for value in done.groups())
    if core < CORE_SAMPLES or ring < RING_SAMPLES:
        print(f"FAIL only {core} clk and {ring} ring_clk samples")
        return 1
    verdict = "FAIL" if count or first else "PASS"
    print(f"{args.netlist or args.rtl_dir}: {core} clk and {ring} ring_clk samples, {count} unknown: {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
