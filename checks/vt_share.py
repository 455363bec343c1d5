import argparse
import re
import sys

import layout_files
import result

parser = argparse.ArgumentParser(description="share of SLVT cells among the standard cells of one level")
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--limit", type=float, default=35.0)
parser.add_argument("--result", required=True)
arguments = parser.parse_args()

lef = layout_files.Lef(arguments.lef)
layout = layout_files.Def(arguments.layout)

# standard cells without fill, decap, tap and end cells; macros and hardened blocks are not cells
counted = 0
slvt = 0
unknown = set()
for component in layout.components.values():
    master = component["master"]
    if master not in lef.macros:
        unknown.add(master)
        continue
    kind = lef.macros[master]["class"]
    if not kind.startswith("CORE") or "WELLTAP" in kind or "SPACER" in kind or re.match(r"(FILL|DECAP|TAPCELL)", master):
        continue
    counted += 1
    if re.search(r"_SL$", master):
        slvt += 1
if unknown:
    sys.exit(f"masters without a LEF view: {' '.join(sorted(unknown)[:10])}")
if counted == 0:
    sys.exit(f"no standard cells in {arguments.layout}")

share = 100.0 * slvt / counted
figure = f"{slvt} of {counted} cells SLVT, {share:.1f}%"
sys.exit(result.write(arguments.result, f"slvt_share_{arguments.level}", figure, f"{arguments.limit:g}%",
                      share <= arguments.limit))
