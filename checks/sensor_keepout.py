import argparse
import sys

import layout_files
import result

parser = argparse.ArgumentParser(description="the sensor at the centre of the spine, its halo free of cells and "
                                             "no signal wire of M1 to M4 over it")
parser.add_argument("--def", dest="layout", required=True, help="DEF of gsr_top with its routing")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--instance", default="u_sensor")
parser.add_argument("--halo", type=float, default=4.0)
parser.add_argument("--tolerance", type=float, default=2.0, help="distance of the centres in x and in y")
parser.add_argument("--top-closed-layer", default="M4")
parser.add_argument("--result", required=True)
arguments = parser.parse_args()

lef = layout_files.Lef(arguments.lef)
layout = layout_files.Def(arguments.layout, wires=True)
faults = []


def fault(text):
    faults.append(text)
    if len(faults) <= 20:
        print("FAULT " + text)


def body(name):
    component = layout.components.get(name)
    if component is None or component["place"] is None:
        sys.exit(f"{name} is not placed in {arguments.layout}")
    size = lef.macros[component["master"]]["size"]
    return layout_files.transform((0.0, 0.0, *size), component["place"], component["orient"], size)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


# place: the sensor's centre against the centre of the spine between the slice rows
sensor = body(arguments.instance)
slices = {name: body(name) for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3")}
spine_low = max(slices["u_slice1"][3], slices["u_slice3"][3])
spine_high = min(slices["u_slice0"][1], slices["u_slice2"][1])
centre = ((layout.die[0] + layout.die[2]) / 2, (spine_low + spine_high) / 2)
offset = ((sensor[0] + sensor[2]) / 2 - centre[0], (sensor[1] + sensor[3]) / 2 - centre[1])
if abs(offset[0]) > arguments.tolerance or abs(offset[1]) > arguments.tolerance:
    fault(f"the sensor's centre lies {offset[0]:.3f}, {offset[1]:.3f} um from the spine's centre")
if sensor[1] < spine_low or sensor[3] > spine_high:
    fault("the sensor leaves the spine")

# halo: no other instance, fill and taps included, within the halo round the sensor's body
halo = (sensor[0] - arguments.halo, sensor[1] - arguments.halo, sensor[2] + arguments.halo, sensor[3] + arguments.halo)
near = []
for name, component in layout.components.items():
    if name == arguments.instance or component["place"] is None:
        continue
    master = lef.macros.get(component["master"])
    if master is None:
        sys.exit(f"{component['master']} has no LEF view")
    box = layout_files.transform((0.0, 0.0, *master["size"]), component["place"], component["orient"], master["size"])
    if overlaps(box, halo):
        near.append(name)
for name in near[:5]:
    print(f"  {name} lies within the sensor's halo")
if near:
    fault(f"{len(near)} instances within the sensor's halo")

# routing: no shape of a signal net on the layers up to the top closed layer, cuts included
layers = lef.layer_order[:lef.layer_order.index(arguments.top_closed_layer) + 1]
layers = [name for name in layers if lef.layers[name]["type"] in ("ROUTING", "CUT")]
lowest = next(name for name in layers if lef.layers[name]["type"] == "ROUTING")
over = {}
for net, layer, box, special in layout_files.shapes(layout, lef):
    if special or layer not in layers or not overlaps(box, sensor):
        continue
    over.setdefault(net, layer)
for net, layer in list(over.items())[:5]:
    print(f"  {net} has a shape on {layer} over the sensor")
if over:
    fault(f"{len(over)} signal nets on {lowest} to {arguments.top_closed_layer} over the sensor")

figure = (f"centre {offset[0]:+.3f}, {offset[1]:+.3f} um from the spine's, {len(near)} instances in the "
          f"{arguments.halo:g} um halo, {len(over)} signal nets on {lowest} to {arguments.top_closed_layer} over it")
sys.exit(result.write(arguments.result, "sensor_keepout", figure,
                      f"{arguments.tolerance:g} um, 0 instances, 0 nets", not faults))
