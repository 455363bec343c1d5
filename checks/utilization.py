import argparse
import re
import sys

import layout_files
import result

parser = argparse.ArgumentParser(description="slice utilization: cells and macros over the core")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting figure")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--start", type=float, default=54.0)
parser.add_argument("--tolerance", type=float, default=1.0)
parser.add_argument("--result", required=True)
arguments = parser.parse_args()

lef = layout_files.Lef(arguments.lef)
layout = layout_files.Def(arguments.layout)
x0, y0, x1, y1 = layout.core(lef)
core = (x1 - x0) * (y1 - y0)


def area(master):
    width, height = lef.macros[master]["size"]
    return width * height


# final: every placed cell and macro except fill and decap, taps included
final = 0.0
for component in layout.components.values():
    master = component["master"]
    if master not in lef.macros:
        sys.exit(f"{master} has no LEF view")
    kind = lef.macros[master]["class"]
    if "SPACER" in kind or re.match(r"(FILL|DECAP)", master):
        continue
    final += area(master)

# starting: the synthesized cells and macros, on the same core
start = 0.0
instances = 0
with open(arguments.netlist) as handle:
    for line in handle:
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", line)
        if match and match.group(1) in lef.macros:
            start += area(match.group(1))
            instances += 1
if instances == 0:
    sys.exit(f"no cells found in {arguments.netlist}")

start_pct = 100.0 * start / core
final_pct = 100.0 * final / core
figure = f"start {start_pct:.1f}%, final {final_pct:.1f}% of a {x1 - x0:.2f} x {y1 - y0:.2f} um core"
passed = abs(start_pct - arguments.start) <= arguments.tolerance
sys.exit(result.write(arguments.result, "slice_utilization", figure,
                      f"start {arguments.start:g} +- {arguments.tolerance:g}%", passed))
