#!/usr/bin/env python3
import argparse
import json
import re
import sys

PLAN_UTILIZATION = 52.0
# the plan counts the routed cells; repair and tie cells added up to this
# placement may lift the figure by this many points before the outline is refit
UTILIZATION_TOLERANCE = 6.0
# the routed cell area sets the frozen outline, so the routed database comes
# within this many points of the plan
ROUTED_TOLERANCE = 1.0
PLAN_ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
# the specification's outline: the die is 3:2 within these bounds, and no
# larger than this area
DIE_ASPECT_MIN = 1.497
DIE_ASPECT_MAX = 1.503
DIE_AREA_MAX = 3778100.0
MAX_CHAIN = 512
TOP_SIGNAL_LAYER = 5
EDGE_SLACK = 1.0


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^export\s+([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                settings[match.group(1)] = match.group(2)

    def expand(value, depth=0):
        if depth > 8:
            raise ValueError(f"settings: recursive reference in {value}")
        return re.sub(r"\$\((\w+)\)", lambda m: expand(settings.get(m.group(1), ""), depth + 1), value)

    return {name: expand(value) for name, value in settings.items()}


def metal_level(layer):
    match = re.fullmatch(r"Metal(\d)", layer)
    if match:
        return int(match.group(1))
    if layer.startswith("TopMetal"):
        return 5 + int(layer[len("TopMetal"):])
    raise ValueError(f"unknown layer {layer}")


def overlaps(a, b, epsilon=1e-3):
    return a[0] < b[2] - epsilon and b[0] < a[2] - epsilon and a[1] < b[3] - epsilon and b[1] < a[3] - epsilon


def number(settings, name):
    if name not in settings:
        raise KeyError(f"settings: {name} is not set")
    return float(settings[name])


class Report:
    def __init__(self):
        self.counts = {"PASS": 0, "FAIL": 0, "SKIP": 0}

    def item(self, name, faults, detail, skip=None):
        if skip:
            state, text = "SKIP", skip
        elif faults:
            state, text = "FAIL", "; ".join(faults[:5]) + (f" (and {len(faults) - 5} more)" if len(faults) > 5 else "")
        else:
            state, text = "PASS", detail
        self.counts[state] += 1
        print(f"{state} {name}: {text}")


def check_settings(settings):
    faults = []
    if number(settings, "CORE_UTILIZATION") != PLAN_UTILIZATION:
        faults.append(f"CORE_UTILIZATION is {settings['CORE_UTILIZATION']}, the plan's is {PLAN_UTILIZATION:g}")
    if abs(number(settings, "CORE_ASPECT") - PLAN_ASPECT) > 1e-9:
        faults.append(f"CORE_ASPECT is {settings['CORE_ASPECT']}, the plan's is 3:2")
    if number(settings, "SCAN_MAX_LENGTH") > MAX_CHAIN:
        faults.append(f"SCAN_MAX_LENGTH {settings['SCAN_MAX_LENGTH']} exceeds {MAX_CHAIN}")
    for name in ("PIN_LAYER_VERTICAL", "PIN_LAYER_HORIZONTAL", "SIGNAL_TOP_LAYER"):
        if metal_level(settings[name]) > TOP_SIGNAL_LAYER:
            faults.append(f"{name} is {settings[name]}, above Metal5")
    top = settings["ROUTE_LAYERS"].split("-")[-1]
    if metal_level(top) > TOP_SIGNAL_LAYER:
        faults.append(f"ROUTE_LAYERS reach {top}, above Metal5")
    return faults


def find_macros(design, settings):
    banks, stack, faults = {}, {}, []
    for macro in design["macros"]:
        name = macro["name"]
        bank = re.search(r"u_bank([0-3])\W+u_(lo|hi)$", name)
        half = re.search(r"u_stack\W+u_(lo|hi)$", name)
        if macro["master"] == settings["BANK_MACRO"] and bank:
            banks[(int(bank.group(1)), bank.group(2))] = macro
        elif macro["master"] == settings["STACK_MACRO"] and half:
            stack[half.group(1)] = macro
        else:
            faults.append(f"unexpected macro {name} ({macro['master']})")
    if len(banks) != 8:
        faults.append(f"{len(banks)} bank macros found, 8 expected")
    if len(stack) != 2:
        faults.append(f"{len(stack)} stack macros found, 2 expected")
    return banks, stack, faults


def check_pair(label, first, second, channel, row, faults):
    lower, upper = sorted((first, second), key=lambda macro: macro["box"][1])
    if upper["orient"] != "R0" or lower["orient"] != "MX":
        faults.append(f"{label}: {upper['name']} is {upper['orient']} above {lower['name']} {lower['orient']}, "
                      "so the pins do not face the channel (R0 above MX expected)")
    if abs(upper["box"][0] - lower["box"][0]) > 1e-3:
        faults.append(f"{label}: the pair is not aligned in x")
    gap = upper["box"][1] - lower["box"][3]
    if abs(gap - channel) > row / 2 + 1e-3:
        faults.append(f"{label}: channel {gap:.2f} um, {channel:g} um planned")
    return gap


def check_macros(design, settings, banks, stack):
    faults = []
    row = design["site"]["height"]
    core = design["core"]
    gaps = []
    for bank in range(4):
        if (bank, "lo") in banks and (bank, "hi") in banks:
            gaps.append(check_pair(f"bank {bank}", banks[(bank, "lo")], banks[(bank, "hi")],
                                   number(settings, "BANK_CHANNEL"), row, faults))
    if len(stack) == 2:
        gaps.append(check_pair("stack", stack["lo"], stack["hi"], number(settings, "STACK_CHANNEL"), row, faults))
    if len(banks) == 8:
        box = {key: macro["box"] for key, macro in banks.items()}
        for north, south in ((1, 0), (3, 2)):
            if box[(north, "lo")][1] <= box[(south, "hi")][3]:
                faults.append(f"bank {north} is not north of bank {south}")
            centre = box[(north, "lo")][1] - box[(south, "hi")][3]
            if abs(centre - number(settings, "CENTRE_CHANNEL")) > row + 1e-3:
                faults.append(f"centre channel {centre:.2f} um, {settings['CENTRE_CHANNEL']} um planned")
        for west, east in ((0, 2), (1, 3)):
            column = box[(east, "lo")][0] - box[(west, "lo")][2]
            if column <= 0:
                faults.append(f"bank {west} is not west of bank {east}")
            if abs(column - number(settings, "COLUMN_GAP")) > 1.0:
                faults.append(f"column gap {column:.2f} um, {settings['COLUMN_GAP']} um planned")
        strip = core[2] - max(b[2] for b in box.values())
        if abs(strip - number(settings, "EAST_STRIP")) > 1.0:
            faults.append(f"east strip {strip:.2f} um, {settings['EAST_STRIP']} um planned")
        if len(stack) == 2:
            array_bottom = min(b[1] for b in box.values())
            if max(stack[h]["box"][3] for h in stack) >= array_bottom:
                faults.append("the stack pair is not below the bank array")
            if max(stack[h]["box"][2] for h in stack) > (core[0] + core[2]) / 2 + 1e-3:
                faults.append("the stack pair reaches past the west half")
    for macro in design["macros"]:
        if not macro["placed"]:
            faults.append(f"{macro['name']} is not placed")
        b = macro["box"]
        if b[0] < core[0] or b[1] < core[1] or b[2] > core[2] or b[3] > core[3]:
            faults.append(f"{macro['name']} lies outside the core")
    detail = "channels " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um, pins facing"
    return faults, detail


def halo_strips(macro, halo):
    x0, y0, x1, y1 = macro["box"]
    strips = [(x0 - halo, y0, x0, y1), (x1, y0, x1 + halo, y1)]
    if macro["orient"] == "R0":
        strips.append((x0 - halo, y1, x1 + halo, y1 + halo))
    else:
        strips.append((x0 - halo, y0 - halo, x1 + halo, y0))
    return strips


def check_keepouts(design, settings):
    halo = number(settings, "MACRO_HALO")
    regions = []
    for macro in design["macros"]:
        regions.append((macro["name"], "body", tuple(macro["box"])))
        for strip in halo_strips(macro, halo):
            regions.append((macro["name"], "halo", strip))
    faults = []
    placed = 0
    for cell in design["cells"]:
        if not cell["placed"]:
            continue
        placed += 1
        for name, kind, region in regions:
            if overlaps(cell["box"], region):
                faults.append(f"{cell['name']} in the {kind} of {name}")
    if placed == 0:
        faults.append("no standard cell is placed")
    return faults, f"{placed} placed cells clear of {len(design['macros'])} macros and their {halo:g} um halos"


def port_side(port, die):
    x0, y0, x1, y1 = [sum(b[i] for b in port["boxes"]) / len(port["boxes"]) for i in range(4)]
    edges = {"bottom": abs(y0 - die[1]), "top": abs(y1 - die[3]), "left": abs(x0 - die[0]), "right": abs(x1 - die[2])}
    side = min(edges, key=edges.get)
    if edges[side] > EDGE_SLACK:
        return None, (x0 + x1) / 2, (y0 + y1) / 2
    return side, (x0 + x1) / 2, (y0 + y1) / 2


def check_pins(design, settings):
    die = design["die"]
    middle_x = (die[0] + die[2]) / 2
    middle_y = (die[1] + die[3]) / 2
    half_channel = number(settings, "CENTRE_CHANNEL") / 2
    rules = [
        ("cmd_", "top", lambda x, y: x <= middle_x, "north over the west half"),
        ("axi_", "left", lambda x, y: True, "west"),
        ("rast_", "right", lambda x, y: abs(y - middle_y) <= half_channel, "east at the centre"),
        ("ring_", "bottom", lambda x, y: True, "south"),
        ("scan_", "bottom", lambda x, y: True, "south"),
        ("clk", "bottom", lambda x, y: abs(x - middle_x) <= 5, "south centre"),
        ("rst_n", "bottom", lambda x, y: abs(x - middle_x) <= 5, "south centre"),
    ]
    faults = []
    layer_faults = []
    checked = 0
    for port in design["ports"]:
        if port["signal"] in ("POWER", "GROUND"):
            continue
        name = port["name"]
        if not port["boxes"]:
            faults.append(f"{name} has no pin shape")
            continue
        for layer in port["layers"]:
            if metal_level(layer) > TOP_SIGNAL_LAYER:
                layer_faults.append(f"{name} on {layer}")
        side, x, y = port_side(port, design["die"])
        rule = next((r for r in rules if name == r[0] or (r[0].endswith("_") and name.startswith(r[0]))), None)
        if rule is None:
            faults.append(f"{name} has no planned edge")
            continue
        checked += 1
        if side != rule[1] or not rule[2](x, y):
            faults.append(f"{name} at ({x:.1f}, {y:.1f}) on the {side or 'inside'} edge, planned {rule[3]}")
    return faults, layer_faults, f"{checked} signal pins on their planned edges"


def check_layers(design, layer_faults):
    faults = list(layer_faults)
    layers = design["signal_route_layers"]
    for layer in layers:
        if metal_level(layer) > TOP_SIGNAL_LAYER:
            faults.append(f"signal route on {layer}")
    routed = ", ".join(sorted(layers)) or "none yet"
    return faults, f"signal pins on Metal5 or below, signal routes on {routed}"


def check_scan(design):
    flops = [cell for cell in design["cells"] if cell.get("flop")]
    scan = [cell for cell in flops if "scan_source" in cell]
    plain = [cell["name"] + " (" + cell["master"] + ")" for cell in flops if "scan_source" not in cell]
    faults = [f"{len(plain)} flops without scan: {', '.join(plain[:3])}"] if plain else []
    if not flops:
        faults.append("no flop in the database")
    return faults, f"{len(scan)} scan flops of {len(flops)} flops", scan


def check_chains(scan):
    sources = {cell["name"]: cell["scan_source"] for cell in scan}
    open_inputs = [name for name, source in sources.items() if source in ("open", "tie")]
    if len(open_inputs) == len(sources):
        return [], "", f"chains are not stitched yet ({len(open_inputs)} scan data inputs open)"
    faults = []
    if open_inputs:
        faults.append(f"{len(open_inputs)} scan flops outside any chain, first {open_inputs[0]}")
    clocks = {cell["name"]: cell["clock"] for cell in scan}
    following = {}
    for name, source in sources.items():
        if source.startswith("inst:"):
            previous = source[len("inst:"):]
            if previous in following:
                faults.append(f"{previous} feeds two scan inputs")
            following[previous] = name
        elif source == "deep":
            faults.append(f"{name}: scan input not traced")
    heads = [name for name, source in sources.items() if source.startswith("port:")]
    lengths = []
    seen = set()
    for head in heads:
        chain = [head]
        while chain[-1] in following and following[chain[-1]] not in seen and len(chain) <= len(sources):
            chain.append(following[chain[-1]])
        seen.update(chain)
        lengths.append(len(chain))
        if len(chain) > MAX_CHAIN:
            faults.append(f"chain from {sources[head]} holds {len(chain)} flops")
        if "first_stage" in chain[-1]:
            faults.append(f"chain from {sources[head]} ends on the synchronizer stage {chain[-1]}")
        mixed = sorted({clocks[name] for name in chain})
        if len(mixed) > 1:
            faults.append(f"chain from {sources[head]} mixes {', '.join(mixed)}")
    stitched = len(sources) - len(open_inputs)
    if len(seen) != stitched:
        faults.append(f"{stitched - len(seen)} stitched flops are not reached from a scan input port")
    detail = f"{len(heads)} chains, longest {max(lengths) if lengths else 0}, one clock each"
    return faults, detail, None


def main():
    parser = argparse.ArgumentParser(description="hold a placed hornet_hex to its floorplan and scan plan")
    parser.add_argument("--settings", required=True)
    parser.add_argument("dump", help="JSON written by flow/dump_floorplan.tcl")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    with open(args.dump) as handle:
        design = json.load(handle)
    for section in ("die", "core", "site", "macros", "cells", "ports", "signal_route_layers"):
        if section not in design:
            raise KeyError(f"{args.dump} has no {section}")

    report = Report()
    report.item("settings", check_settings(settings),
                f"utilization {settings['CORE_UTILIZATION']}%, aspect {settings['CORE_ASPECT']}, "
                f"routes to {settings['ROUTE_LAYERS'].split('-')[-1]}")

    core = design["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    cell_area = sum((c["box"][2] - c["box"][0]) * (c["box"][3] - c["box"][1]) for c in design["cells"])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in design["macros"])
    utilization = 100 * (cell_area + macro_area) / (width * height)
    faults = []
    detail = f"{utilization:.2f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, core {width:.2f} x {height:.2f} um)"
    frozen = settings.get("CORE_WIDTH", "") != "" and settings.get("CORE_HEIGHT", "") != ""
    skip = None
    if frozen and (abs(width - number(settings, "CORE_WIDTH")) > 0.01 or
                   abs(height - number(settings, "CORE_HEIGHT")) > 0.01):
        faults.append(f"core {width:.2f} x {height:.2f} um, frozen outline "
                      f"{settings['CORE_WIDTH']} x {settings['CORE_HEIGHT']} um")
    if design.get("routed"):
        if abs(utilization - PLAN_UTILIZATION) > ROUTED_TOLERANCE:
            faults.append(f"utilization {utilization:.2f}% on the routed database, plan {PLAN_UTILIZATION:g}% "
                          f"(within {ROUTED_TOLERANCE:g} points)")
    elif frozen:
        if not faults:
            skip = f"{detail}; judged on the routed database, the outline is frozen"
    elif not PLAN_UTILIZATION - 1.0 <= utilization <= PLAN_UTILIZATION + UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.2f}%, plan {PLAN_UTILIZATION:g}% "
                      f"(-1 to +{UTILIZATION_TOLERANCE:g} points)")
    report.item("utilization", faults, detail, skip)

    aspect = width / height
    report.item("aspect", [f"core aspect {aspect:.4f}, plan 1.5"] if abs(aspect - PLAN_ASPECT) > ASPECT_TOLERANCE
                else [], f"{aspect:.4f}")

    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    die_aspect = die_width / die_height
    die_area = die_width * die_height
    faults = []
    if not DIE_ASPECT_MIN <= die_aspect <= DIE_ASPECT_MAX:
        faults.append(f"die aspect {die_aspect:.4f}, {DIE_ASPECT_MIN} to {DIE_ASPECT_MAX} allowed")
    if die_area > DIE_AREA_MAX:
        faults.append(f"die area {die_area:.0f} um2, at most {DIE_AREA_MAX:.0f}")
    report.item("die", faults, f"{die_width:.2f} x {die_height:.2f} um, aspect {die_aspect:.4f}, {die_area:.0f} um2")

    banks, stack, faults = find_macros(design, settings)
    more, detail = check_macros(design, settings, banks, stack)
    report.item("macros", faults + more, detail)

    faults, detail = check_keepouts(design, settings)
    report.item("keep-outs", faults, detail)

    faults, layer_faults, detail = check_pins(design, settings)
    report.item("pins", faults, detail)

    faults, detail = check_layers(design, layer_faults)
    report.item("layers", faults, detail)

    faults, detail, scan = check_scan(design)
    report.item("scan", faults, detail)

    faults, detail, skip = check_chains(scan)
    report.item("chains", faults, detail, skip)

    counts = report.counts
    print(f"{counts['PASS']} passed, {counts['FAIL']} failed, {counts['SKIP']} skipped")
    return 1 if counts["FAIL"] else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (KeyError, ValueError, OSError, json.JSONDecodeError) as error:
        print(f"check_floorplan: cannot run: {error}")
        print("0 passed, 1 failed")
        sys.exit(2)
