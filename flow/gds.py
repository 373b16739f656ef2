import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="stream a DEF to GDS with the cells' own layout")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt)")
parser.add_argument("--map", required=True, help="LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--no-via-check", action="store_true",
                    help="for a database without signal routing only")
args = parser.parse_args()

faults = []

# klayout passes over a LEF or GDS file that it cannot open
missing = [path for path in [args.def_file, args.tech, args.map] + args.lef + args.gds
           if not os.path.isfile(path)]
if missing:
    sys.exit(f"gds: missing {' '.join(missing)}")

# read the DEF with explicit LEF paths
# the .lyt's own LEF list would be searched from the DEF's folder, and a via
# that is not found there is dropped with a warning only
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.abspath(args.map)
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
via_prefix = options.lefdef_config.via_cellname_prefix

tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != args.top:
    sys.exit(f"gds: top cells {[cell.name for cell in tops]}, expected {args.top} alone")
top = tops[0]

# swap the LEF abstracts for the cells' layout
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(via_prefix):
        cell.clear()
for path in args.gds:
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(args.top).copy_tree(top)
streamed.write(args.out)

# checks on the file as written
layout = db.Layout()
layout.read(args.out)
tops = layout.top_cells()
if len(tops) != 1 or tops[0].name != args.top:
    os.remove(args.out)
    sys.exit(f"gds: top cells {[cell.name for cell in tops]} in {args.out}, expected {args.top} alone")
top = tops[0]

# every cell placed in the top has layout, while empty cells further down
# belong to the libraries (the SRAMs' bitcell kit has some)
placed = collections.Counter(inst.cell.name for inst in top.each_inst())
empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    faults.append(f"{len(empty)} placed cells have no layout: {' '.join(empty[:10])}")
print(f"gds: {len(placed)} cells placed in {args.top}, {sum(placed.values())} instances")

# signal vias, counted in the DEF's NETS section and in the GDS
cut_layers = {}
for symbol in ElementTree.parse(args.tech).getroot().iter("symbols"):
    match = re.fullmatch(r"'?((?:Top)?Via\d)='(\d+)/(\d+)'", symbol.text.strip())
    if match:
        cut_layers[(int(match[2]), int(match[3]))] = match[1]

expected = collections.Counter()
with open(args.def_file) as def_text:
    section = False
    previous = ""
    for line in def_text:
        if re.match(r"\s*NETS\s+\d+", line):
            section = True
        elif re.match(r"\s*END\s+NETS", line):
            break
        elif section:
            for token in line.replace(")", " ) ").split():
                if previous == ")" and re.match(r"[A-Za-z_]", token) and \
                        token not in ("NEW", "RECT", "VIRTUAL", "MASK"):
                    expected[token] += 1
                previous = token

if args.no_via_check:
    if expected:
        faults.append(f"signal via check switched off, but the DEF's nets hold {sum(expected.values())} vias")
    else:
        print("gds: signal via check switched off, the DEF has no signal routing")
elif not expected:
    faults.append("the DEF's nets hold no via, so the signal vias cannot be checked")
else:
    cuts = collections.Counter()
    for name, count in sorted(expected.items()):
        cell = layout.cell(via_prefix + name)
        found = placed.get(via_prefix + name, 0)
        if cell is None or found < count:
            faults.append(f"via {name}: {found} in the GDS, {count} in the DEF's nets")
            continue
        layers = set()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in cut_layers and not cell.shapes(index).is_empty():
                layers.add(cut_layers[(info.layer, info.datatype)])
        if not layers:
            faults.append(f"via {name} has no shape on a cut layer")
        for layer in layers:
            cuts[layer] += count
    if cuts:
        print("gds: signal vias " + ", ".join(f"{layer} {count}" for layer, count in sorted(cuts.items())))

# a faulty file is removed, so that nothing downstream reads it
if faults:
    os.remove(args.out)
    print("\n".join(f"gds: {fault}" for fault in faults))
    sys.exit(f"gds: {len(faults)} faults in {args.out}")
print(f"gds: {args.out} written")
