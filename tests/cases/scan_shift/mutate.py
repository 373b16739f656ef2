#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import scan_shift  # noqa: E402

INVERTING = re.compile(r"sg13g2_(inv|nand\w*|nor\w*|xnor\w*|a\d+oi|o\d+ai)_\d+$")
EXTRA_FLOPS = 520


def span(text, name):
    match = re.search(rf"(?m)^\s*\w+\s+(\\{re.escape(name)}|{re.escape(name)})\s+\(", text)
    if not match:
        raise SystemExit(f"mutate: instance {name} not found in the text")
    return match.start(), text.index(";", match.end()) + 1


def connection(text, name, pin):
    if name.startswith("assign "):
        match = re.search(rf"(?m)^\s*assign\s+{re.escape(name[7:])}\s*=\s*([^;]*?)\s*;", text)
        if not match:
            raise SystemExit(f"mutate: no {name} in the text")
        return match.start(1), match.end(1)
    start, end = span(text, name)
    match = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if not match:
        raise SystemExit(f"mutate: {name} has no pin {pin}")
    return start + match.start(1), start + match.end(1)


def spelled(text, name, pin):
    start, end = connection(text, name, pin)
    return text[start:end]


def replace(text, name, pin, new):
    start, end = connection(text, name, pin)
    return text[:start] + new + text[end:]


def append(text, wires, cells):
    text = text.replace(" wire ", "".join(f" wire {wire};\n" for wire in wires) + " wire ", 1)
    position = text.rindex("endmodule")
    return text[:position] + "".join(cells) + text[position:]


def scan_out_feed(design, index):
    # the instance and input pin that drive scan_out[index]
    source, pin = design.drivers[f"scan_out[{index}]"]
    if source == "port":
        raise SystemExit(f"mutate: scan_out[{index}] is driven by a port")
    step = design.through(source)
    if not step:
        raise SystemExit(f"mutate: scan_out[{index}] is driven by {source.cell}")
    return source.name, step[0]


def main():
    source, work = Path(sys.argv[1]), Path(sys.argv[2])
    work.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    cells, sram = scan_shift.kit_paths()
    models = scan_shift.read_models([cells / "sg13g2_stdcell.v"] + sorted(sram.glob("RM_IHPSG13_*.v")))
    design = scan_shift.Design(scan_shift.Netlist(source), models)
    faults = []
    chains = scan_shift.trace_chains(design, faults)
    if faults or any(chain["fault"] for chain in chains) or len(chains) < 2:
        raise SystemExit("mutate: the good netlist must trace cleanly and hold two chains or more")

    # cut before the middle flop of chain 0
    middle = chains[0]["flops"][len(chains[0]["flops"]) // 2]
    (work / "cut.v").write_text(replace(text, middle.name, "SCD", "1'b0"))
    print(f"cut: SCD of {middle.name} tied low")

    # chains 0 and 1 exchanged at scan_out
    swapped = text.replace("scan_out[0]", "scan_out[@]").replace("scan_out[1]", "scan_out[0]").replace("scan_out[@]", "scan_out[1]")
    (work / "swapped.v").write_text(swapped)
    print("swapped: scan_out[0] and scan_out[1] exchanged")

    # the bypass gate's output is opened and the second stage of the core
    # reset synchronizer drives the core reset, in scan mode too
    flop = next(instance for instance in design.netlist.instances
                if re.search(r"(^|\.)u_reset_core\.second_stage\b", instance.name) and "SCD" in instance.pins)
    gates = []
    stack, seen = [flop.pins["Q"]], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            if load == "port" or "SCD" in load.pins:
                continue
            step = design.through(load)
            if step and pin == step[0]:
                stack.append(load.pins[step[1]])
            elif load not in gates:
                gates.append(load)
    if len(gates) != 1:
        raise SystemExit(f"mutate: {len(gates)} gates read {flop.name}, one bypass gate expected")
    gate = gates[0]
    pin = next(pin for pin in models[gate.cell][1] if pin in gate.pins)
    reset_net = spelled(text, gate.name, pin)
    cell, output = ("sg13g2_inv_1", "Y") if INVERTING.match(gate.cell) else ("sg13g2_buf_1", "X")
    bypass = append(replace(text, gate.name, pin, "selftest_open"), ["selftest_open"],
                    [f" {cell} selftest_bypass (.A({spelled(text, flop.name, 'Q')}),\n    .{output}({reset_net}));\n"])
    (work / "bypass.v").write_text(bypass)
    print(f"bypass: {gate.cell} {gate.name} opened, {flop.name} drives {reset_net.strip()}")

    # the last flop of chain 0 clocked from another domain's port
    last = chains[0]["flops"][-1]
    other = next(chain["domain"] for chain in chains if chain["domain"] != chains[0]["domain"])
    (work / "mixed.v").write_text(replace(text, last.name, "CLK", other))
    print(f"mixed: {last.name} clocked by {other}")

    # chain 0 lengthened past the limit by flops between its last flop and scan_out
    feed, feed_pin = scan_out_feed(design, 0)
    clock = spelled(text, last.name, "CLK")
    enable = spelled(text, last.name, "SCE")
    previous = spelled(text, feed, feed_pin)
    wires, extra = [], []
    for index in range(EXTRA_FLOPS):
        wires.append(f"selftest_q{index}")
        extra.append(f" sg13g2_sdfrbpq_1 selftest_extra{index} (.Q(selftest_q{index}),\n    .CLK({clock}),\n"
                     f"    .RESET_B(1'b1),\n    .SCD({previous}),\n    .D(1'b0),\n    .SCE({enable}));\n")
        previous = f"selftest_q{index}"
    (work / "long.v").write_text(append(replace(text, feed, feed_pin, previous), wires, extra))
    print(f"long: {EXTRA_FLOPS} flops added to chain 0")

    # a chain cut after a synchronizer's first stage, which then drives scan_out
    index, position = next((index, position) for index, chain in enumerate(chains)
                           for position, flop in enumerate(chain["flops"])
                           if (match := scan_shift.SYNCHRONIZER.search(flop.name)) and match.group(2) == "first_stage")
    stage = chains[index]["flops"][position]
    feed, feed_pin = scan_out_feed(design, index)
    ending = replace(text, feed, feed_pin, spelled(text, stage.name, "Q"))
    ending = replace(ending, chains[index]["flops"][position + 1].name, "SCD", "1'b0")
    (work / "ending.v").write_text(ending)
    print(f"ending: chain {index} ends on {stage.name}")


if __name__ == "__main__":
    main()
