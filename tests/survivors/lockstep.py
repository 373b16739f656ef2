#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
SURVIVORS = sorted(HERE.glob("*.patch"))
CAUGHT = HERE / "selftest" / "clip_below_top.patch"
SEEDED_TESTS = ("basic", "ready", "depth", "axierr", "core_reset", "random")
STARTS = {"zeros": "0", "ones": "1"}
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 300

DIFF_LINE = re.compile(r"LOCKSTEP DIFF (\w+) ([0-9.]+) ([\w+]+) (\w+) ([0-9a-fxz]+) ([0-9a-fxz]+)")
COPY_LINE = re.compile(r"LOCKSTEP COPY (\w+) (\d+) (\d+)")
CYCLES_LINE = re.compile(r"LOCKSTEP CYCLES (\d+) (\d+) (\d+) (\d+) (\d+)")
RUN_LINE = re.compile(r"run (\S+): (\d+) windows ended, (\d+) cut by core reset, (\d+) transfers, (\d+) bursts, (\d+) errors")
WATCH_LINE = re.compile(r"watch ([\w.\[\]]+)")
PORT_ITEM = re.compile(r"(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)")


class CheckError(Exception):
    pass


def require_tools():
    for tool in ("verilator", "make", "c++", "patch"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} is not on PATH")


def kit_models(design):
    flow_home = os.environ.get("FLOW_HOME")
    pdk_root = os.environ.get("PDK_ROOT")
    if not flow_home or not pdk_root:
        raise CheckError("FLOW_HOME and PDK_ROOT must be set for the kit's models")
    platform = Path(flow_home) / "platforms" / "ihp-sg13g2" / "verilog"
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
    cells = Path(pdk_root) / "ihp-sg13g2" / "libs.ref" / "sg13g2_stdcell" / "verilog"
    models = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for macro in design["macros"]:
        found = [path for path in (platform / f"{macro}.v", kit / f"{macro}.v") if path.exists()]
        if not found:
            raise CheckError(f"no model of {macro} in {platform} or {kit}")
        models.append(found[0])
    cores = sorted(kit.glob("*core_behavioral*bm_bist*.v"))
    if not cores:
        raise CheckError(f"no behavioral SRAM core in {kit}")
    return models + cores


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def top_ports(path, top):
    text = strip_comments(path.read_text())
    header = re.search(rf"\bmodule\s+{top}\b\s*((?:import\s+[\w:*]+\s*;\s*)*)\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        raise CheckError(f"cannot read the port list of {top} in {path}")
    ports = []
    for item in header.group(2).split(","):
        match = PORT_ITEM.fullmatch(item.strip())
        if not match:
            raise CheckError(f"cannot read the port '{item.strip()}' of {top}")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    imports = re.findall(r"import\s+[\w:*]+\s*;", header.group(1))
    return imports, ports


def design_modules(files):
    modules = []
    packages = []
    for name in files:
        text = strip_comments((ROOT / name).read_text())
        found = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
        modules += found
        if not found:
            packages.append(name)
    return modules, packages


def watched(patch):
    if not patch:
        return None
    header = patch.read_text().split("\n--- ")[0].splitlines()
    found = [match.group(1) for match in map(WATCH_LINE.fullmatch, header) if match]
    if len(found) > 1:
        raise CheckError(f"{patch.name} names more than one register to watch")
    return found[0] if found else None


def copy_design(work, name, patch, files, modules):
    folder = work / "copies" / name
    if folder.exists():
        shutil.rmtree(folder)
    for file in files:
        (folder / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / file, folder / file)

    if patch:
        if not patch.exists():
            raise CheckError(f"{patch} is missing")
        result = subprocess.run(["patch", "-p1", "-s", "-F0", "-N", "--no-backup-if-mismatch", "-r", "-",
                                 "-d", str(folder), "-i", str(patch)], capture_output=True, text=True)
        if result.returncode:
            raise CheckError(f"{patch.name} does not apply to the RTL: {(result.stdout + result.stderr).strip()}")
        if all((folder / file).read_text() == (ROOT / file).read_text() for file in files):
            raise CheckError(f"{patch.name} changes no file of design.json")

    pattern = re.compile(r"\b(" + "|".join(modules) + r")\b")
    for file in files:
        path = folder / file
        path.write_text(pattern.sub(lambda match: f"{name}_{match.group(1)}", path.read_text()))
    return [folder / file for file in files]


def wrapper(top, imports, ports, copies, watches):
    outputs = [(width, port) for direction, width, port in ports if direction == "output"]
    lines = ["`timescale 1ns/1ps", "", f"module {top}"]
    lines += [f"  {line}" for line in imports]
    lines += ["(", ",\n".join(f"  {direction} logic {width} {port}" for direction, width, port in ports), ");", ""]
    lines += [f"  reference_{top} u_reference (.*);", ""]

    for name in copies:
        lines += [f"  logic {width} {name}_{port};" for width, port in outputs]
        connections = [f"    .{port}({name}_{port})" if direction == "output" else f"    .{port}({port})"
                       for direction, width, port in ports]
        lines += [f"  {name}_{top} u_{name} (", ",\n".join(connections), "  );", ""]

    lines += ["  longint clk_rises = 0;",
              "  longint clk_falls = 0;",
              "  longint ring_clk_rises = 0;",
              "  longint ring_clk_falls = 0;",
              "  longint comparisons = 0;",
              f"  longint differences [{len(copies)}] = '{{default: 0}};",
              f"  longint excited [{len(copies)}] = '{{default: 0}};",
              ""]

    # the mutated register against its own copy in the reference
    for index, name in enumerate(copies):
        if watches[name]:
            lines += ["  always @(posedge clk)",
                      f"    if (u_{name}.{watches[name]} !== u_reference.{watches[name]})",
                      f"      excited[{index}]++;", ""]

    lines += ["  function automatic void check(input string moment);",
              "    bit differ;",
              "    comparisons++;"]
    for index, name in enumerate(copies):
        lines += ["", "    differ = 1'b0;"]
        for width, port in outputs:
            lines += [f"    if ({name}_{port} !== {port}) begin",
                      "      differ = 1'b1;",
                      f"      if (differences[{index}] == 0)",
                      f'        $display("LOCKSTEP DIFF {name} %0.3f %s {port} %h %h", $realtime, moment, {port}, {name}_{port});',
                      "    end"]
        lines += ["    if (differ)", f"      differences[{index}]++;"]
    lines += ["  endfunction", ""]

    # each edge is checked as it is sampled and once its own updates have settled
    for moment, event, counter in (("clk_rise", "posedge clk", "clk_rises"),
                                   ("clk_fall", "negedge clk", "clk_falls"),
                                   ("ring_clk_rise", "posedge ring_clk", "ring_clk_rises"),
                                   ("ring_clk_fall", "negedge ring_clk", "ring_clk_falls")):
        lines += [f"  always @({event}) begin",
                  f"    {counter}++;",
                  f'    check("{moment}");',
                  "    #0.001;",
                  f'    check("{moment}+1ps");',
                  "  end", ""]

    lines += ["  final begin",
              '    $display("LOCKSTEP CYCLES %0d %0d %0d %0d %0d", clk_rises, clk_falls, ring_clk_rises, '
              'ring_clk_falls, comparisons);']
    lines += [f'    $display("LOCKSTEP COPY {name} %0d %0d", differences[{index}], excited[{index}]);'
              for index, name in enumerate(copies)]
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def build(work, design, copies, jobs):
    require_tools()
    models = kit_models(design)
    top = design["top"]
    files = design["files"]
    modules, packages = design_modules(files)
    if top not in modules:
        raise CheckError(f"{top} is not a module of design.json's files")
    design_files = [name for name in files if name not in packages]
    bench_files = [ROOT / name for name in design["bench"]["files"]]
    for path in [ROOT / name for name in files] + bench_files + models:
        if not path.exists():
            raise CheckError(f"{path} is missing")

    imports, ports = top_ports(ROOT / next(name for name in files if re.search(rf"\bmodule\s+{top}\b",
                                                                               (ROOT / name).read_text())), top)
    sources = [ROOT / name for name in packages]
    sources += copy_design(work, "reference", None, design_files, modules)
    for name, patch in copies.items():
        sources += copy_design(work, name, patch, design_files, modules)
    watches = {name: watched(patch) for name, patch in copies.items()}
    (work / "lockstep.sv").write_text(wrapper(top, imports, ports, list(copies), watches))

    obj = work / "obj"
    binary = obj / "lockstep_bench"
    if binary.exists():
        binary.unlink()
    # the bench's main initial block becomes one coroutine that gcc takes minutes to optimize at -O1 or -Os.
    # -Og halves the build, and the runs are at most twice as slow.
    command = ["verilator", "--binary", "-j", str(jobs), "--timing", "--timescale", "1ns/1ps",
               "-MAKEFLAGS", "OPT_FAST=-Og", "-MAKEFLAGS", "OPT_GLOBAL=-Og", "-MAKEFLAGS", "OPT_SLOW=-O0",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", design["bench"]["top"], "--Mdir", str(obj), "-o", binary.name]
    command += [str(path) for path in models + sources + [work / "lockstep.sv"] + bench_files]
    (work / "build.cmd").write_text(" ".join(command) + "\n")
    started = time.monotonic()
    with open(work / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the build took more than {BUILD_TIMEOUT} s ({work / 'build.log'})")
    if result.returncode or not binary.exists():
        errors = [line for line in (work / "build.log").read_text().splitlines() if line.startswith("%Error")]
        for line in errors[:10]:
            print(line)
        raise CheckError(f"verilator cannot build the lockstep bench (exit {result.returncode}, {work / 'build.log'})")
    print(f"built {', '.join(['reference'] + list(copies))} in {time.monotonic() - started:.0f} s")
    return binary


def case_root(work, seeds):
    sys.path.insert(0, str(ROOT / "model"))
    import gen_cases
    import hx_model

    root = work / "root"
    if root.exists():
        shutil.rmtree(root)
    cases = root / "tests" / "cases"
    cases.mkdir(parents=True)
    for path in (ROOT / "tests" / "cases").iterdir():
        if path.is_file():
            (cases / path.name).symlink_to(path)
    bands = hx_model.read_bands()
    for seed in seeds:
        gen_cases.random_case(f"random{seed}", seed, bands).finish().write(cases)
    return root


def bench_runs(design, seeds, starts):
    period = design["clocks"][0]["period_ns"]
    plusargs = [entry.split() for entry in design["bench"]["plusargs"]]
    plusargs += [[f"+test={test}", f"+seed={seed}"] for seed in seeds for test in SEEDED_TESTS]
    return [(start, arguments + [f"+period_ns={period}"]) for start in starts for arguments in plusargs]


def run_one(binary, root, logs, start, arguments):
    name = f"{start}." + ",".join(argument.lstrip("+") for argument in arguments if "period_ns" not in argument)
    log = logs / f"{name}.log"
    command = [str(binary), "+verilator+seed+1", f"+verilator+rand+reset+{STARTS[start]}"] + arguments
    (logs / f"{name}.cmd").write_text(f"cd {root} && " + " ".join(command) + "\n")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=root, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        return name, None, f"no end within {RUN_TIMEOUT} s ({log})"
    return name, result.returncode, log


def read_run(name, code, log, copies):
    if code is None:
        raise CheckError(f"{name}: {log}")
    text = log.read_text()
    lines = text.splitlines()
    differences = {}
    excited = {}
    first = {}
    cycles = None
    summary = None
    for line in lines:
        if line.startswith("LOCKSTEP"):
            if match := DIFF_LINE.fullmatch(line):
                first.setdefault(match.group(1), line)
            elif match := COPY_LINE.fullmatch(line):
                differences[match.group(1)] = int(match.group(2))
                excited[match.group(1)] = int(match.group(3))
            elif match := CYCLES_LINE.fullmatch(line):
                cycles = [int(value) for value in match.groups()]
            else:
                raise CheckError(f"{name}: cannot read '{line}' ({log})")
        elif line.startswith("run "):
            summary = RUN_LINE.fullmatch(line)
            if not summary:
                raise CheckError(f"{name}: cannot read '{line}' ({log})")
        elif line.startswith(("ERROR", "BENCH FAIL", "%Error", "%Fatal", "%Warning")):
            raise CheckError(f"{name}: '{line}' ({log})")
    if code:
        raise CheckError(f"{name}: the simulation ended with exit {code} ({log})")
    if lines.count("BENCH PASS") != 1 or not summary or int(summary.group(6)):
        raise CheckError(f"{name}: the bench did not pass on the reference ({log})")
    if cycles is None or set(differences) != set(copies):
        raise CheckError(f"{name}: the lockstep summary is missing or incomplete ({log})")
    if min(cycles) == 0:
        raise CheckError(f"{name}: an edge of a clock was never checked ({log})")
    return {"cycles": cycles, "differences": differences, "excited": excited, "first": first,
            "windows": int(summary.group(2)), "transfers": int(summary.group(4))}


def lockstep(work, copies, seeds, starts, jobs):
    design = json.loads((ROOT / "design.json").read_text())
    work.mkdir(parents=True, exist_ok=True)
    binary = build(work, design, copies, jobs)
    root = case_root(work, seeds)
    logs = work / "logs"
    if logs.exists():
        shutil.rmtree(logs)
    logs.mkdir()

    runs = bench_runs(design, seeds, starts)
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        finished = list(pool.map(lambda run: run_one(binary, root, logs, *run), runs))

    results = {}
    for name, code, log in finished:
        result = read_run(name, code, log, list(copies))
        results[name] = result
        counts = ", ".join(f"{copy} {result['differences'][copy]} ({result['excited'][copy]})" for copy in copies)
        print(f"{name}: {result['cycles'][0]} clk and {result['cycles'][2]} ring_clk cycles, "
              f"{result['transfers']} transfers, differences (excited cycles): {counts}")
        for line in result["first"].values():
            print(f"  {line}")

    clk = sum(result["cycles"][0] for result in results.values())
    ring = sum(result["cycles"][2] for result in results.values())
    comparisons = sum(result["cycles"][4] for result in results.values())
    print(f"{len(results)} runs in {time.monotonic() - started:.0f} s: {clk} clk and {ring} ring_clk cycles, "
          f"{comparisons} comparisons of every output of each copy")
    return results


def differing_runs(results, copy):
    return [name for name, result in results.items() if result["differences"][copy]]


def excitation(results, copy):
    runs = [result["excited"][copy] for result in results.values() if result["excited"][copy]]
    return sum(runs), len(runs)


def check_survivors(args):
    copies = {patch.stem: patch for patch in SURVIVORS}
    if not copies:
        raise CheckError(f"no patch in {HERE}")
    seeds = list(range(3, 3 + args.seeds))
    results = lockstep(args.work, copies, seeds, list(STARTS), args.jobs)
    failed = False
    for copy, patch in copies.items():
        runs = differing_runs(results, copy)
        cycles, excited = excitation(results, copy)
        if runs:
            failed = True
            print(f"FAIL {copy}: an output differs from the reference in {len(runs)} runs, first in {runs[0]}")
        elif watched(patch) and not excited:
            failed = True
            print(f"FAIL {copy}: {watched(patch)} never differs from the reference's, so no run exercises the mutant")
        else:
            print(f"{copy}: no output differs from the reference in {len(results)} runs, "
                  f"and {watched(patch)} differs in {cycles} clk cycles of {excited} runs")
    return 1 if failed else 0


def check_selftest(args):
    failed = False

    # a patch that no longer applies must stop the check
    design = json.loads((ROOT / "design.json").read_text())
    modules, packages = design_modules(design["files"])
    files = [name for name in design["files"] if name not in packages]
    stale = args.work / "stale.patch"
    args.work.mkdir(parents=True, exist_ok=True)
    stale.write_text(CAUGHT.read_text().replace("-    if (trap_valid && !hold[0]) begin",
                                                "-    if (trap_valid && !hold[9]) begin"))
    try:
        copy_design(args.work, "stale", stale, files, modules)
        print("FAIL a patch that does not apply was accepted")
        failed = True
    except CheckError as error:
        print(f"stale patch refused: {error}")

    copies = {"unchanged": None, CAUGHT.stem: CAUGHT}
    results = lockstep(args.work, copies, [], ["zeros"], args.jobs)
    runs = differing_runs(results, "unchanged")
    if runs:
        failed = True
        print(f"FAIL the unchanged copy differs from the reference in {', '.join(runs)}")
    else:
        print(f"unchanged: no output differs from the reference in {len(results)} runs")
    runs = differing_runs(results, CAUGHT.stem)
    cycles, excited = excitation(results, CAUGHT.stem)
    if runs:
        print(f"{CAUGHT.stem}: an output differs from the reference in {len(runs)} of {len(results)} runs, "
              f"and {watched(CAUGHT)} differs in {cycles} clk cycles of {excited} runs")
    else:
        failed = True
        print(f"FAIL {CAUGHT.stem} is caught by the bench, and the lockstep check saw no difference")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="surviving mutants simulated in lockstep with the unchanged RTL")
    parser.add_argument("--work", type=Path, default=Path("build/survivors"), help="folder for the copies, build and logs")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs and simulations at a time")
    parser.add_argument("--seeds", type=int, default=20, help="seeds beyond the bench's for each seeded test")
    parser.add_argument("--selftest", action="store_true", help="check a mutant that the bench catches instead")
    args = parser.parse_args()
    args.work = args.work.resolve()
    try:
        return check_selftest(args) if args.selftest else check_survivors(args)
    except (CheckError, OSError, KeyError, ValueError, ImportError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
