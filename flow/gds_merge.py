import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="*", default=[], help="layouts of the standard cells")
parser.add_argument("--macro-gds", nargs="*", default=[], help="layouts of macros and hardened blocks")
parser.add_argument("--black-box", nargs="*", default=[], help="macros without a layout, kept as empty cells")
parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF and DEF layer map")
parser.add_argument("--out", required=True, help="GDS to write")
args = parser.parse_args()


def fail(message):
    print(f"error: {message}")
    sys.exit(1)


# cut layers by their LEF names
cut_layers = set()
for path in args.lef:
    text = open(path).read()
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.M | re.S):
        if re.search(r"\bTYPE\s+CUT\b", body):
            cut_layers.add(name)

technology = db.Technology.create_technology("stream")
technology.load(os.path.abspath(args.layer_map))
options = technology.load_layout_options
config = options.lefdef_config

# the technology file names its LEFs relative to the DEF's folder, and a DEF read from elsewhere
# loses every via with a warning only, so the LEFs are given here by their full paths
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False

# every cell from its own layout, never from LEF geometry
cell_layouts = []
for path in args.gds + args.macro_gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = db.Layout()
layout.read(os.path.abspath(args.def_file), options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {args.def_file}")
top = tops[0]

# each placed cell has a layout, and the black boxes are empty cells of the LEF's name
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if name in args.black_box:
        cell.clear()
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        missing.append(name)
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")
for name in args.black_box:
    if name not in used:
        fail(f"black box {name} is not placed in the design")

# the routed vias are in the stream
counts = {}
for info in layout.layer_infos():
    if info.name in cut_layers:
        shapes = 0
        iterator = top.begin_shapes_rec(layout.layer(info))
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        counts[info.name] = shapes
print("vias: " + ", ".join(f"{name} {counts[name]}" for name in sorted(counts)))
if sum(counts.values()) == 0:
    fail("the stream holds no via")

box = top.dbbox()
print(f"top cell {top.name}: {box.width():.3f} x {box.height():.3f} um, {len(used)} cell layouts, "
      f"black boxes {' '.join(args.black_box) or 'none'}")
layout.write(args.out)
print(f"wrote {args.out}")
