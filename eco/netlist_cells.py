#!/usr/bin/env python3
"""usage: netlist_cells.py MODULE RELEASE_NETLIST ECO_NETLIST"""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def cells(path, module):
    counts = collections.Counter()
    inside = False
    for line in open(path):
        if line.startswith("module "):
            inside = re.match(r"module\s+(\S+?)\s*[(;]", line).group(1) == module
            continue
        if line.startswith("endmodule"):
            inside = False
            continue
        match = INSTANCE.match(line) if inside else None
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            counts[match.group(1)] += 1
    return counts


module, release_path, eco_path = sys.argv[1:4]
release = cells(release_path, module)
eco = cells(eco_path, module)
if not release or not eco:
    sys.exit(f"no instances of {module} found")
flops = [sum(n for cell, n in counts.items() if FLOP.match(cell)) for counts in (release, eco)]
print(f"{'':28} {'release':>9} {'ECO':>9} {'added':>7}")
print(f"{'cells':28} {sum(release.values()):9} {sum(eco.values()):9} {sum(eco.values()) - sum(release.values()):7}")
print(f"{'flops':28} {flops[0]:9} {flops[1]:9} {flops[1] - flops[0]:7}")
for cell in sorted(set(release) | set(eco)):
    if release[cell] != eco[cell]:
        print(f"{cell:28} {release[cell]:9} {eco[cell]:9} {eco[cell] - release[cell]:7}")
