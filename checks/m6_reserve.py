import argparse
import bisect
import sys

import layout_files
import result

parser = argparse.ArgumentParser(description="M6 tracks kept free over the slice, and no top wire below M7 over a slice")
parser.add_argument("--slice-def", required=True)
parser.add_argument("--top-def", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and slice abstract LEFs")
parser.add_argument("--share", type=float, default=1.0 / 3.0)
parser.add_argument("--slice-result", required=True)
parser.add_argument("--top-result", required=True)
arguments = parser.parse_args()

lef = layout_files.Lef(arguments.lef)
m6 = lef.layers["M6"]
status = 0

# slice: an M6 track is free when a wire of the layer's width on it keeps its spacing to every M6 shape,
# wires, vias and pins alike, over the whole width of the slice
layout = layout_files.Def(arguments.slice_def, wires=True)
tracks = [track for track in layout.tracks if "M6" in track["layers"] and track["axis"] == "Y"]
if len(tracks) != 1:
    sys.exit(f"{arguments.slice_def} has {len(tracks)} horizontal M6 track patterns, not one")
track = tracks[0]
positions = [track["start"] + index * track["step"] for index in range(track["count"])]
positions = [y for y in positions if layout.die[1] <= y <= layout.die[3]]
reach = m6["width"] / 2 + m6["spacing"]
taken = set()
shapes = [(layer, box) for _, layer, box, _ in layout_files.shapes(layout, lef)]
shapes += [(pin[1], pin[2:]) for pin in layout.pins]
for layer, box in shapes:
    if layer != "M6":
        continue
    low = bisect.bisect_right(positions, box[1] - reach + 1e-9)
    high = bisect.bisect_left(positions, box[3] + reach - 1e-9)
    taken.update(range(low, high))
free = len(positions) - len(taken)
needed = arguments.share * len(positions)
figure = f"{free} of {len(positions)} M6 tracks free, {100.0 * free / len(positions):.1f}%"
status |= result.write(arguments.slice_result, "m6_free_tracks_gsr_slice", figure,
                       f"{100 * arguments.share:.1f}% of the tracks", free >= needed)

# top: nothing of the top on M1 to M6 over a slice body, other than the M6 landing of a via from M7 on one
# of the slice's own M6 pins
top = layout_files.Def(arguments.top_def, wires=True)
below = [name for name in lef.layer_order if lef.layers[name]["type"] in ("ROUTING", "CUT")]
below = below[:below.index("M7")]
slices = []
for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3"):
    component = top.components.get(name)
    if component is None or component["place"] is None:
        sys.exit(f"{name} is not placed in {arguments.top_def}")
    master = lef.macros[component["master"]]
    size = master["size"]
    body = layout_files.transform((0.0, 0.0, *size), component["place"], component["orient"], size)
    landings = []
    for pin in master["pins"].values():
        for layer, *box in pin["shapes"]:
            if layer == "M6":
                landings.append(layout_files.transform(tuple(box), component["place"], component["orient"], size))
    slices.append((name, body, landings))


def inside(box, outer, margin=0.0):
    return (box[0] >= outer[0] - margin and box[1] >= outer[1] - margin and
            box[2] <= outer[2] + margin and box[3] <= outer[3] + margin)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


faults = 0
for net, layer, box, special in layout_files.shapes(top, lef):
    if layer not in below:
        continue
    for name, body, landings in slices:
        if not overlaps(box, body):
            continue
        if layer == "M6" and any(inside(box, landing, 0.1) for landing in landings):
            continue
        if layer == "V6":
            continue
        faults += 1
        if faults <= 10:
            print(f"FAULT {net} has a shape on {layer} over {name} at {box[0]:.3f} {box[1]:.3f}")
figure = f"{faults} shapes below M7 over the slices"
status |= result.write(arguments.top_result, "top_below_m7_over_slices", figure, "0", faults == 0)
sys.exit(status)
