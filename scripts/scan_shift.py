#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

MAX_LENGTH = 512
PERIOD_NS = 50
SIMULATION_TIMEOUT = 1800

BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
PLAIN_STATE = re.compile(r"sg13g2_(df|dl[hl])\w*$")
SYNCHRONIZER = re.compile(r"(?:^|\.)(u_reset_core|u_reset_ring|u_\w*sync\w*)\.(first_stage|second_stage)\b")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


def kit_paths():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise NetlistError("PDK_ROOT is not set")
    kit = Path(root) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "verilog"
    sram = kit / "sg13g2_sram" / "verilog"
    for path in (cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v", sram):
        if not path.exists():
            raise NetlistError(f"kit file {path} is missing")
    return cells, sram


def read_models(paths):
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)(.*?)\bendmodule\b", text, flags=re.S):
            ports = [port.strip() for port in match.group(2).split(",") if port.strip()]
            driven = set()
            for declaration in re.finditer(r"\boutput\b(?:\s*\[[^\]]*\])?([^;]*);", match.group(3)):
                driven.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            models[match.group(1)] = (ports, driven)
    return models


# netlist reading

class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.tokens = []
        self.position = 0
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        for match in TOKEN.finditer(text):
            escaped, word, based, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("id", escaped))
            elif word is not None:
                self.tokens.append(("id", word))
            elif based is not None:
                self.tokens.append(("const", based))
            elif number is not None:
                self.tokens.append(("num", number))
            else:
                self.tokens.append(("sym", symbol))
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            raise NetlistError(f"netlist: expected {value or kind} near token {self.position}, found '{token[1]}'")
        self.position += 1
        return token[1]

    def parse(self):
        if self.take("id") != "module":
            raise NetlistError("netlist: no module at the start")
        self.module = self.take("id")
        self.take("sym", "(")
        while self.peek()[1] != ")":
            self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        while True:
            kind, word = self.peek()
            if word == "endmodule":
                self.take()
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration()
            elif word == "assign":
                self.assignment()
            elif kind == "id":
                self.instance()
            else:
                raise NetlistError(f"netlist: cannot read statement starting with '{word}'")
        if self.peek()[0] != "end":
            raise NetlistError("netlist: more than one module; a flat netlist is expected")

    def declaration(self):
        direction = self.take("id")
        width = None
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take("num"))
            self.take("sym", ":")
            low = int(self.take("num"))
            self.take("sym", "]")
            width = (high, low)
        while True:
            name = self.take("id")
            self.widths[name] = width
            if direction != "wire":
                self.ports[name] = direction
            if self.take("sym") == ";":
                break

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, word = self.peek()
        if word == "{":
            self.take()
            result = []
            while True:
                result.extend(self.expression())
                if self.take("sym") == "}":
                    return result
        if kind == "const":
            self.take()
            size, value = word.split("'")
            base = value.lstrip("sS")[0].lower()
            digits = value.lstrip("sS")[1:].replace("_", "")
            if base != "b":
                if set(digits) - set("0"):
                    raise NetlistError(f"netlist: constant {word} is not read")
                digits = "0"
            digits = digits.rjust(int(size), digits[0] if digits[0] in "xz" else "0")
            return [f"1'b{digit}" for digit in digits[-int(size):]]
        name = self.take("id")
        if self.peek()[1] != "[":
            return self.bits(name)
        self.take()
        high = int(self.take("num"))
        if self.peek()[1] == ":":
            self.take()
            low = int(self.take("num"))
            self.take("sym", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("sym", "]")
        return [f"{name}[{high}]"]

    def assignment(self):
        self.take("id", "assign")
        left = self.expression()
        self.take("sym", "=")
        right = self.expression()
        self.take("sym", ";")
        if len(left) != len(right):
            raise NetlistError(f"netlist: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            alias = Instance("assign", f"assign {target}")
            alias.pins = {"A": source, "X": target}
            self.instances.append(alias)

    def instance(self):
        cell = self.take("id")
        if self.peek()[1] == "#":
            raise NetlistError(f"netlist: parameters on {cell} are not read")
        instance = Instance(cell, self.take("id"))
        self.take("sym", "(")
        while self.peek()[1] != ")":
            self.take("sym", ".")
            pin = self.take("id")
            self.take("sym", "(")
            connection = [] if self.peek()[1] == ")" else self.expression()
            self.take("sym", ")")
            if len(connection) == 1:
                instance.pins[pin] = connection[0]
            elif connection:
                instance.pins[pin] = connection
            if self.peek()[1] == ",":
                self.take()
        self.take("sym", ")")
        self.take("sym", ";")
        self.instances.append(instance)


# connectivity

class Design:
    def __init__(self, netlist, models):
        self.netlist = netlist
        self.drivers = {}
        self.loads = {}
        for name, direction in netlist.ports.items():
            for bit in netlist.bits(name):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in netlist.instances:
            if instance.cell == "assign":
                driven = {"X"}
            elif instance.cell in models:
                driven = models[instance.cell][1]
            else:
                raise NetlistError(f"netlist: cell {instance.cell} of {instance.name} is in no kit model")
            for pin, nets in instance.pins.items():
                for net in nets if isinstance(nets, list) else [nets]:
                    if pin in driven:
                        if net in self.drivers and not net.startswith("1'b"):
                            raise NetlistError(f"netlist: {net} has two drivers")
                        self.drivers[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    @staticmethod
    def through(instance):
        if instance.cell == "assign" or BUFFER.match(instance.cell):
            return "A", "X", 0
        if INVERTER.match(instance.cell):
            return "A", "Y", 1
        return None

    def reach(self, net, parity):
        found = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in self.loads.get(net, []):
                if load == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                elif pin == "SCD" and "SCE" in load.pins:
                    found.append(("flop", load, parity))
                else:
                    step = self.through(load)
                    if step and pin == step[0] and step[1] in load.pins:
                        stack.append((load.pins[step[1]], parity ^ step[2]))
        return found

    def clock_root(self, instance):
        net = instance.pins.get("CLK")
        for _ in range(200):
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"clock pin of {instance.name} is undriven at {net}")
            source, pin = driver
            if source == "port":
                return pin
            step = self.through(source)
            if step:
                net = source.pins.get(step[0])
            elif CLOCK_GATE.match(source.cell):
                net = source.pins.get("CLK")
            else:
                raise NetlistError(f"clock of {instance.name} reaches {source.cell} {source.name}")
        raise NetlistError(f"clock of {instance.name} does not end at a port")


def trace_chains(design, faults):
    netlist = design.netlist
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        raise NetlistError("netlist: no scan_in or scan_out port")
    for name in ("scan_in", "scan_out"):
        if not netlist.widths[name] or netlist.widths[name][1] != 0 or netlist.widths[name][0] < netlist.widths[name][1]:
            raise NetlistError(f"netlist: {name} is not declared as [N-1:0]")
    if netlist.widths["scan_in"] != netlist.widths["scan_out"]:
        raise NetlistError("netlist: scan_in and scan_out differ in width")
    inputs = netlist.bits("scan_in")[::-1]
    flops = [instance for instance in netlist.instances if "SCD" in instance.pins and "SCE" in instance.pins]
    plain = [instance for instance in netlist.instances if PLAIN_STATE.match(instance.cell)]
    chains = []
    placed = set()
    for index, start in enumerate(inputs):
        chain = {"name": f"chain {index}", "input": start, "flops": [], "parity": [], "end": None, "fault": None}
        chains.append(chain)
        found = design.reach(start, 0)
        while True:
            last = chain["flops"][-1].name if chain["flops"] else start
            if len(found) > 1:
                names = [hit[1].name if hit[0] == "flop" else hit[1] for hit in found]
                chain["fault"] = f"forks after {last} to {', '.join(names[:4])}"
                break
            if not found:
                chain["fault"] = f"is cut after {last}: no scan input or scan_out follows"
                break
            kind, target, parity = found[0]
            if kind == "port":
                chain["end"] = (target, parity)
                break
            if target.name in placed:
                chain["fault"] = f"meets {target.name} a second time"
                break
            placed.add(target.name)
            chain["flops"].append(target)
            chain["parity"].append(parity)
            found = []
            for pin, inverted in (("Q", 0), ("Q_N", 1)):
                if pin in target.pins:
                    found.extend(design.reach(target.pins[pin], parity ^ inverted))

    for index, chain in enumerate(chains):
        if chain["fault"]:
            continue
        problems = []
        expected = f"scan_out[{index}]"
        if chain["end"][0] != expected:
            problems.append(f"ends at {chain['end'][0]} instead of {expected}")
        if not chain["flops"]:
            problems.append("holds no flop")
        if len(chain["flops"]) > MAX_LENGTH:
            problems.append(f"holds {len(chain['flops'])} flops, more than {MAX_LENGTH}")
        try:
            domains = sorted({design.clock_root(flop) for flop in chain["flops"]})
            chain["domain"] = "+".join(domains)
            if len(domains) > 1:
                problems.append(f"mixes the clock domains {', '.join(domains)}")
        except NetlistError as error:
            problems.append(str(error))
        last = SYNCHRONIZER.search(chain["flops"][-1].name) if chain["flops"] else None
        if last and last.group(2) == "first_stage":
            problems.append(f"ends on the synchronizer first stage {chain['flops'][-1].name}")
        chain["fault"] = "; ".join(problems) or None

    stray = [flop.name for flop in flops if flop.name not in placed] + [cell.name for cell in plain]
    if stray:
        faults.append(f"{len(stray)} flops on no chain, first {', '.join(stray[:5])}")
    return chains


# shift simulation

def patterns(chains, length):
    load_edge = length + 3
    edges = load_edge + length + 2
    for index, chain in enumerate(chains):
        generator = random.Random(index + 1)
        stream = [generator.randint(0, 1) for _ in range(edges)]
        count = len(chain["flops"])
        if chain["fault"] or not count:
            chain["stream"] = stream
            continue

        # every synchronizer flop holds 0 at the end of the load, both values elsewhere
        free = []
        for position, (flop, parity) in enumerate(zip(chain["flops"], chain["parity"])):
            if SYNCHRONIZER.search(flop.name):
                stream[load_edge - position] = parity
            else:
                free.append((position, parity))
        loaded = {stream[load_edge - position] ^ parity for position, parity in free}
        if len(free) > 1 and len(loaded) < 2:
            position, parity = free[0]
            stream[load_edge - position] ^= 1
        chain["stream"] = stream
    return edges


def bench(netlist, chains, edges, work):
    width = len(chains)
    with open(work / "scan_in.mem", "w") as handle:
        for edge in range(edges + 1):
            word = "".join(str(chains[index]["stream"][edge] if edge < edges else 0) for index in reversed(range(width)))
            handle.write(word + "\n")
    fixed = {"rst_n": 1, "ring_rst_n": 1, "scan_mode": 1, "scan_en": 1}
    lines = ["`timescale 1ns/10ps", "module shift_bench;"]
    connections = []
    for name, direction in netlist.ports.items():
        high, low = netlist.widths[name] or (0, 0)
        size = abs(high - low) + 1
        if direction == "input":
            lines.append(f"  reg [{size - 1}:0] {name} = {size}'d{fixed.get(name, 0)};")
        else:
            lines.append(f"  wire [{size - 1}:0] {name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{width - 1}:0] stream [0:{edges}];",
        "  integer edge_index;",
        f"  {netlist.module} dut ({', '.join(connections)});",
        "  initial begin",
        '    $readmemb("scan_in.mem", stream);',
        "    scan_in = stream[0];",
        f"    for (edge_index = 0; edge_index < {edges}; edge_index = edge_index + 1) begin",
        f"      #{PERIOD_NS // 2} clk = 1; ring_clk = 1;",
        f"      #{PERIOD_NS // 2} clk = 0; ring_clk = 0;",
        '      $display("edge %0d %b", edge_index, scan_out);',
        "      scan_in = stream[edge_index + 1];",
        "    end",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (work / "shift_bench.v").write_text("\n".join(lines) + "\n")


def check_icarus():
    # Icarus 12 leaves the delayed signals of the kit's timing checks
    # undriven, so every kit flop stays at x there
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise NetlistError(f"{tool} is not installed")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"Icarus Verilog version (\d+)", version)
    if not match or int(match.group(1)) < 13:
        raise NetlistError(f"Icarus Verilog 13 or later is needed, found '{version.splitlines()[0] if version else 'nothing'}'")


def simulation_netlist(path, design, models, work):
    # every flop gets a 1 ns clock-to-output delay, because the kit's models
    # change Q in the time step of the clock edge, and a flop a few clock
    # buffers further down the tree would take the new value of the flop before it
    cells = sorted({instance.cell for instance in design.netlist.instances
                    if "SCD" in instance.pins or PLAIN_STATE.match(instance.cell)})
    wrappers = ["`timescale 1ns/10ps"]
    for cell in cells:
        ports, driven = models[cell]
        wrappers.append(f"module sim_{cell} ({', '.join(ports)});")
        for port in ports:
            wrappers.append(f"  {'output' if port in driven else 'input'} {port};")
            if port in driven:
                wrappers.append(f"  wire {port}_cell;")
        pins = ", ".join(f".{port}({port}_cell)" if port in driven else f".{port}({port})" for port in ports)
        wrappers.append(f"  {cell} flop ({pins});")
        for port in sorted(driven):
            wrappers.append(f"  assign #1 {port} = {port}_cell;")
        wrappers.append("endmodule")
    (work / "cells.v").write_text("\n".join(wrappers) + "\n")

    text = Path(path).read_text()
    count = 0
    if cells:
        pattern = re.compile(rf"(?m)^(\s*)({'|'.join(cells)})(?=\s)")
        text, count = pattern.subn(r"\1sim_\2", text)
    expected = sum(1 for instance in design.netlist.instances if instance.cell in cells)
    if count != expected:
        raise NetlistError(f"simulation netlist: renamed {count} flops of {expected}")
    (work / "netlist.v").write_text(text)


def simulate(work, sram_files):
    cells, _ = kit_paths()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "shift_bench", "-o", "shift.vvp",
               "shift_bench.v", "cells.v", "netlist.v",
               str(cells / "sg13g2_stdcell.v"), str(cells / "sg13g2_udp.v")] + [str(path) for path in sram_files]
    with open(work / "iverilog.log", "w") as log:
        result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=SIMULATION_TIMEOUT)
    if result.returncode:
        errors = [line for line in (work / "iverilog.log").read_text().splitlines()
                  if re.search(r": (syntax error|error:)|error\(s\) during|assert|Abort", line)]
        raise NetlistError(f"iverilog failed: {'; '.join(errors[:3]) or 'see ' + str(work / 'iverilog.log')}")
    with open(work / "vvp.log", "w") as log:
        result = subprocess.run(["vvp", "-n", "shift.vvp"], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                timeout=SIMULATION_TIMEOUT)
    text = (work / "vvp.log").read_text()
    if result.returncode or "shift done" not in text:
        raise NetlistError(f"vvp failed (exit {result.returncode}), see {work / 'vvp.log'}")
    samples = {}
    for match in re.finditer(r"^edge (\d+) ([01xzXZ]+)$", text, flags=re.M):
        samples[int(match.group(1))] = match.group(2)[::-1].lower()
    return samples


def compare(chain, index, samples, edges):
    count = len(chain["flops"])
    inverted = chain["end"][1]
    checked = 0
    for edge in range(count - 1, edges):
        if edge not in samples:
            return f"no sample at edge {edge}"
        got = samples[edge][index]
        want = str(chain["stream"][edge - count + 1] ^ inverted)
        if got != want:
            return f"scan_out is {got} at edge {edge}, {want} expected"
        checked += 1
    return None if checked else "nothing compared"


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a hornet_hex netlist and shift through them")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/scan_shift", help="folder for the bench and the logs")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    faults = []
    try:
        check_icarus()
        cells, sram = kit_paths()
        sram_models = sorted(sram.glob("RM_IHPSG13_*.v"))
        models = read_models([cells / "sg13g2_stdcell.v"] + sram_models)
        netlist = Netlist(args.netlist)
        design = Design(netlist, models)
        chains = trace_chains(design, faults)
        macros = {instance.cell for instance in netlist.instances if instance.cell.startswith("RM_IHPSG13_")}
        sram_files = [sram / f"{macro}.v" for macro in sorted(macros)]
        sram_files += sorted(sram.glob("*core_behavioral*bm_bist*.v")) if macros else []
        edges = patterns(chains, max(len(chain["flops"]) for chain in chains))
        bench(netlist, chains, edges, work)
        simulation_netlist(args.netlist, design, models, work)
        samples = simulate(work, sram_files)
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        return 1

    for index, chain in enumerate(chains):
        if not chain["fault"]:
            chain["fault"] = compare(chain, index, samples, edges)
        result = f"FAIL {chain['fault']}" if chain["fault"] else "PASS"
        domain = chain.get("domain", "-")
        print(f"{chain['name']:<9} {chain['input']:<12} {domain:<9} {len(chain['flops']):>4} flops  {result}")
    for fault in faults:
        print(f"FAIL {fault}")
    failed = sum(1 for chain in chains if chain["fault"]) + len(faults)
    flops = sum(len(chain["flops"]) for chain in chains)
    print(f"{len(chains)} chains, {flops} flops, {edges} shift cycles: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
