import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Holds a block's abstract LEF to its GDS: outline, pin shapes and pin labels.")
parser.add_argument("--lef", required=True, help="abstract LEF of the block")
parser.add_argument("--gds", required=True, help="GDS of the block")
parser.add_argument("--cell", required=True, help="name of the block")
parser.add_argument("--layer-map", required=True, help="KLayout technology file with the LEF and DEF layer map")
parser.add_argument("--obstructions", action="store_true",
                    help="also hold every metal shape of the GDS to the abstract's obstructions and pins")
parser.add_argument("--side", action="append", default=[], metavar="PATTERN=EDGE",
                    help="signal pins that match PATTERN lie on EDGE (north, east, south or west)")
parser.add_argument("--order", nargs="+", default=[], metavar="PATTERN",
                    help="groups of pins that follow one another from west to east")
args = parser.parse_args()

technology = db.Technology.create_technology("abstract")
technology.load(os.path.abspath(args.layer_map))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = []
config.produce_obstructions = True
config.read_all_layers = True
layer_map = config.layer_map.to_string()
datatypes = (config.routing_datatype, config.pins_datatype)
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

summary = f"{checked} outline and pin shapes and {sum(s.size() for s in labels.values())} labels"

# every metal shape of the stream, its blocks' included, lies under an obstruction or a pin of the
# abstract, so that the abstract's openings are free in the layout
if args.obstructions:
    metals = re.findall(r"^(\S+)\.PIN : (\d+)/\d+$", layer_map, re.M)
    frame = gds_cell.bbox().enlarged(1000, 1000)
    drawn_count = 0
    for name, number in metals:
        covered = db.Region()
        for suffix in (".OBS", ".PIN"):
            index = abstract.find_layer(f"{name}{suffix}")
            if index is not None:
                covered += db.Region(lef_cell.shapes(index))
        free = db.Region(frame) - covered.transformed(db.ICplxTrans(scale))
        outside = db.Region()
        for index in stream.layer_indexes():
            info = stream.get_info(index)
            if info.layer != int(number) or info.datatype not in datatypes:
                continue
            drawn = db.Region(gds_cell.begin_shapes_rec(index))
            drawn.merged_semantics = False
            drawn_count += drawn.count()
            outside += drawn & free
        if not outside.is_empty():
            box = outside.bbox().to_dtype(stream.dbu)
            faults.append(f"{name}: {outside.count()} shapes of the GDS lie outside the obstructions and pins, within {box}")
    if not metals or not drawn_count:
        faults.append("no metal layer of the layer map has a shape in the GDS")
    summary += f", {drawn_count} metal shapes against the obstructions"

# pin sides and order, from the LEF text: signal pins only, on the edges of the outline
if args.side or args.order:
    text = open(args.lef).read()
    macro = re.search(rf"^MACRO {re.escape(args.cell)}\s*$(.*?)^END {re.escape(args.cell)}\s*$", text, re.M | re.S).group(1)
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro).groups())
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        pins[name] = [tuple(float(value) for value in rect)
                      for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)]

    def edges(rects):
        found = set()
        for x0, y0, x1, y1 in rects:
            found |= {edge for edge, touches in (("west", x0 <= 0), ("south", y0 <= 0), ("east", x1 >= width),
                                                  ("north", y1 >= height)) if touches}
        return found

    for rule in args.side:
        pattern, edge = rule.split("=")
        names = [name for name in pins if fnmatch.fnmatchcase(name, pattern)]
        if not names:
            faults.append(f"no pin matches {pattern}")
        wrong = [name for name in names if edges(pins[name]) != {edge}]
        if wrong:
            faults.append(f"{len(wrong)} of the {len(names)} pins {pattern} are not on the {edge} edge alone, {wrong[0]} among them")
        summary += f", {len(names)} pins {pattern} {edge}"
    spans = []
    for pattern in args.order:
        xs = [x for name in pins if fnmatch.fnmatchcase(name, pattern) for rect in pins[name] for x in (rect[0], rect[2])]
        if not xs:
            faults.append(f"no pin matches {pattern}")
            continue
        spans.append((pattern, min(xs), max(xs)))
    for (first, _, first_east), (second, second_west, _) in zip(spans, spans[1:]):
        if first_east >= second_west:
            faults.append(f"pins {first} reach {first_east:.3f} um, east of pins {second} from {second_west:.3f} um")
    if args.order:
        summary += ", order " + " ".join(args.order)

for fault in faults[:20]:
    print(f"fault: {fault}")
print(f"{summary} of {args.cell} checked, {len(faults)} faults")
sys.exit(1 if faults else 0)
