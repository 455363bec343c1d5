import argparse
import sys

import layout_files
import result

parser = argparse.ArgumentParser(description="plain channels between the two slices of each row of the top")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, default=12.0)
parser.add_argument("--result", required=True)
arguments = parser.parse_args()

lef = layout_files.Lef(arguments.lef)
layout = layout_files.Def(arguments.layout)

boxes = {}
for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
    component = layout.components.get(name)
    if component is None or component["place"] is None:
        sys.exit(f"{name} is not placed in {arguments.layout}")
    width, height = lef.macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["place"]
    boxes[name] = (x, y, x + width, y + height)

# rows: slices 0 and 2 north, 1 and 3 south; a row's slices must face each other across the channel
widths = []
faults = []
for row, west, east in (("north", "u_slice0", "u_slice2"), ("south", "u_slice1", "u_slice3")):
    channel = boxes[east][0] - boxes[west][2]
    overlap = min(boxes[west][3], boxes[east][3]) - max(boxes[west][1], boxes[east][1])
    widths.append(channel)
    if channel <= 0 or overlap <= 0:
        faults.append(f"{west} and {east} do not face each other across a channel")
    print(f"{row} channel {channel:.3f} um between {west} and {east}")

worst = max(widths)
figure = f"north {widths[0]:.3f} um, south {widths[1]:.3f} um"
for fault in faults:
    print("FAULT " + fault)
sys.exit(result.write(arguments.result, "slice_channels", figure, f"{arguments.limit:g} um",
                      worst <= arguments.limit and not faults))
