#!/usr/bin/env python3
# stitched copies of a dump: one with chains of at most 512 flops on one clock
# each, one with a single chain of 600 flops across both clocks, and one whose
# chain ends on a synchronizer's first stage
import json
import sys

source, good_path, bad_path, end_path = sys.argv[1:5]
with open(source) as handle:
    design = json.load(handle)
flops = [cell for cell in design["cells"] if "scan_source" in cell]


def stitch(groups, path):
    for index, group in enumerate(groups):
        previous = f"port:scan_in[{index}]"
        for cell in group:
            cell["scan_source"] = previous
            previous = "inst:" + cell["name"]
    with open(path, "w") as handle:
        json.dump(design, handle)


by_clock = {}
for cell in flops:
    by_clock.setdefault(cell["clock"], []).append(cell)
groups = []
for cells in by_clock.values():
    cells = sorted(cells, key=lambda cell: "first_stage" not in cell["name"])
    groups += [cells[start:start + 500] for start in range(0, len(cells), 500)]
stitch(groups, good_path)

mixed = sorted(flops, key=lambda cell: cell["clock"] == min(by_clock, key=lambda c: len(by_clock[c])))[-600:]
rest = [cell for cell in flops if cell not in mixed]
stitch([mixed] + [rest[start:start + 500] for start in range(0, len(rest), 500)], bad_path)
ending = [list(group) for group in groups]
synchronizer = next(group for group in ending if "first_stage" in group[0]["name"])
synchronizer.append(synchronizer.pop(0))
stitch(ending, end_path)

print(f"{len(flops)} scan flops on clocks {', '.join(sorted(by_clock))}")
