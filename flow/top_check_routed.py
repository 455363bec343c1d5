"""Holds the routed top to M7 alone over the slices: no signal wire or via of the top on M1 to M6
inside a slice, but for the vias that land on the slice pins, 0.032 um inside its edge.

usage: top_check_routed.py DEF LYT --lef FILE... [--margin UM]
"""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("lyt")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--margin", type=float, default=0.3)
arguments = parser.parse_args()

technology = db.Technology()
technology.load(arguments.lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# slice bodies less the pin margin, from the slice's LEF size and the DEF's placement
size = None
for path in arguments.lef:
    match = re.search(r"^MACRO\s+gsr_slice\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.M | re.S)
    if match:
        size = (float(match.group(1)), float(match.group(2)))
if size is None:
    sys.exit("no LEF gives the size of gsr_slice")
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
bodies = db.Region()
for x, y, orientation in re.findall(r"-\s+\S+\s+gsr_slice\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
    if orientation in ("E", "W", "FE", "FW"):
        sys.exit(f"a slice is rotated ({orientation}), which this check does not handle")
    body = db.DBox(float(x) / units, float(y) / units, float(x) / units + size[0], float(y) / units + size[1])
    bodies.insert(body.enlarged(-arguments.margin, -arguments.margin).to_itype(layout.dbu))
if bodies.count() != 4:
    sys.exit(f"found {bodies.count()} slices, expected 4")

# the top's own signal wires and vias: shapes of the top cell and its via cells off the supply nets,
# whose vias join the slices' M6 straps by design; a via belongs to a supply net where it meets one
supplies = {"VDD", "VSS", "VDD_TS"}
names = ["M1", "M2", "M3", "M4", "M5", "M6"]
indexes = {}
for name in names:
    index = layout.find_layer(db.LayerInfo(name))
    if index is None:
        sys.exit(f"no layer {name} in the stream of {arguments.def_file}")
    indexes[name] = index
supply = {}
for index in layout.layer_indexes():
    supply[index] = db.Region([shape.polygon for shape in top.shapes(index).each() if shape.property(1) in supplies])
metal = {name: db.Region() for name in names}
for name, index in indexes.items():
    for shape in top.shapes(index).each():
        if shape.property(1) not in supplies:
            metal[name].insert(shape.polygon)
for instance in top.each_inst():
    if not instance.cell.name.startswith("VIA"):
        continue
    if not bodies.interacting(db.Region(instance.bbox())).count():
        continue
    shapes = {index: db.Region(instance.cell.shapes(index)).transformed(instance.cplx_trans) for index in layout.layer_indexes()}
    if any(shapes[index].interacting(supply[index]).count() for index in shapes if not shapes[index].is_empty()):
        continue
    for name, index in indexes.items():
        metal[name].insert(shapes[index])
faults = 0
for name in names:
    inside = metal[name] & bodies
    print(f"{name}: {inside.count()} signal shapes of the top over the slices")
    for polygon in list(inside.each())[:5]:
        print(f"  at {polygon.bbox().to_dtype(layout.dbu)}")
    faults += inside.count()
if faults:
    sys.exit(f"{faults} shapes of the top below M7 over the slices")
print("the top uses M7 alone over the slices")
