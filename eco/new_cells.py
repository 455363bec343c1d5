#!/usr/bin/env python3
"""usage: new_cells.py RELEASE.def CHANGED.def OUT: the changed DEF's components that the release's DEF lacks,
fill and tap cells left out, one name a line"""
import re
import sys


def components(path):
    text = open(path).read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    return {m.group(1): m.group(2) for m in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)}


release = components(sys.argv[1])
changed = components(sys.argv[2])
new = sorted(name for name, master in changed.items()
             if name not in release and not master.startswith(("FILLER", "TAPCELL", "DECAP")))
if not new:
    sys.exit(f"{sys.argv[2]} has no component that {sys.argv[1]} lacks")
with open(sys.argv[3], "w") as file:
    file.write("".join(name + "\n" for name in new))
print(f"{len(new)} new cells")
