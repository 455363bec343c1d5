#!/usr/bin/env python3
"""The release's design description with its sources and bench files taken from the patched copy, and the ECO's
runs added to the bench. usage: eco_design.py RELEASE COPY OUTPUT [RUN ...]"""
import json
import sys

release, source, out = sys.argv[1:4]
runs = sys.argv[4:]
design = json.load(open(release))


def patched(name):
    if name.startswith(("rtl/", "tb/")):
        return source + "/" + name
    return name


design["files"] = [patched(name) for name in design["files"]]
design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
design["bench"]["plusargs"] = design["bench"]["plusargs"] + [run for run in runs if run not in design["bench"]["plusargs"]]
design["model"] = patched(design["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
