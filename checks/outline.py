import argparse
import re
import sys

import result

parser = argparse.ArgumentParser(description="slice outline: width over height of the die")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--aspect", type=float, default=1.8)
parser.add_argument("--tolerance", type=float, default=0.05, help="share of the aspect")
parser.add_argument("--result", required=True)
arguments = parser.parse_args()

units = None
points = []
with open(arguments.layout) as handle:
    for line in handle:
        match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        match = re.match(r"\s*DIEAREA\s+(.*);", line)
        if match:
            points = [int(value) for value in re.findall(r"-?\d+", match.group(1))]
            break
if units is None or not points:
    sys.exit(f"no units or die area in {arguments.layout}")

# a rectangle given by two corners, or by its four points
xs = points[0::2]
ys = points[1::2]
if len(xs) not in (2, 4):
    sys.exit(f"the die of {arguments.layout} is not a rectangle")
width = (max(xs) - min(xs)) / units
height = (max(ys) - min(ys)) / units
aspect = width / height
low = arguments.aspect * (1 - arguments.tolerance)
high = arguments.aspect * (1 + arguments.tolerance)
figure = f"{width:.3f} x {height:.3f} um, {aspect:.3f}:1"
sys.exit(result.write(arguments.result, "slice_outline", figure, f"{low:.2f} to {high:.2f}:1", low <= aspect <= high))
