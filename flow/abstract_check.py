import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Holds a block's abstract LEF to its GDS: outline, pin shapes and pin labels.")
parser.add_argument("--lef", required=True, help="abstract LEF of the block")
parser.add_argument("--gds", required=True, help="GDS of the block")
parser.add_argument("--cell", required=True, help="name of the block")
parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF and DEF layer map")
args = parser.parse_args()

technology = db.Technology.create_technology("abstract")
technology.load(os.path.abspath(args.layer_map))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = []
options.lefdef_config = config

abstract = db.Layout()
abstract.read(args.lef, options)
stream = db.Layout()
stream.read(args.gds)
faults = []
if not abstract.has_cell(args.cell):
    sys.exit(f"error: {args.lef} has no macro {args.cell}")
lef_cell = abstract.cell(args.cell)
gds_cell = stream.top_cell()
if gds_cell.name != args.cell:
    faults.append(f"the GDS top cell is {gds_cell.name}")


def shapes_of(layout, cell, info):
    index = layout.find_layer(info.layer, info.datatype)
    return cell.shapes(index) if index is not None else None


# outline and pin shapes, layer by layer, compared on the stream's grid
scale = abstract.dbu / stream.dbu
checked = 0
labels = {}
for info in abstract.layer_infos():
    shapes = shapes_of(abstract, lef_cell, info)
    if shapes is None or shapes.size() == 0:
        continue
    if info.name.endswith(".LABEL"):
        labels[info] = shapes
        continue
    if not (info.name.endswith(".PIN") or info.name == "DIEAREA"):
        continue
    lef_region = db.Region(shapes).transformed(db.ICplxTrans(scale))
    gds_shapes = shapes_of(stream, gds_cell, info)
    gds_region = db.Region(gds_shapes) if gds_shapes is not None else db.Region()
    difference = lef_region ^ gds_region
    if not difference.is_empty():
        box = difference.bbox().to_dtype(stream.dbu)
        faults.append(f"{info.name} differs over {difference.count()} shapes, within {box}")
    checked += lef_region.count()

# each pin's label stands on that pin's shape in the GDS
for info, shapes in labels.items():
    pin_info = [other for other in abstract.layer_infos() if other.name == info.name.replace(".LABEL", ".PIN")]
    pin_shapes = shapes_of(abstract, lef_cell, pin_info[0]) if pin_info else None
    pins = db.Region(pin_shapes).transformed(db.ICplxTrans(scale)) if pin_shapes is not None else db.Region()
    streamed = {}
    gds_labels = shapes_of(stream, gds_cell, info)
    for shape in (gds_labels.each() if gds_labels is not None else []):
        if shape.is_text():
            streamed.setdefault(shape.text.string, []).append(shape.text.trans.disp)
    for shape in shapes.each():
        if not shape.is_text():
            continue
        name = shape.text.string
        point = db.ICplxTrans(scale) * shape.text.trans.disp
        pin = [polygon for polygon in pins.each() if polygon.inside(point)]
        if name not in streamed:
            faults.append(f"pin {name} has no label in the GDS")
        elif not pin or not any(pin[0].inside(place) for place in streamed[name]):
            faults.append(f"the GDS label of pin {name} is off its pin")

for fault in faults[:20]:
    print(f"fault: {fault}")
print(f"{checked} outline and pin shapes and {sum(s.size() for s in labels.values())} labels of {args.cell} checked, {len(faults)} faults")
sys.exit(1 if faults else 0)
