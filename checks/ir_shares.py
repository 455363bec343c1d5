import argparse
import hashlib
import json
import os
import re
import sys

import result

parser = argparse.ArgumentParser(description="static drop of each rail, slice share plus top share, from sign-off's reports")
parser.add_argument("--slice-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--slice-limit", type=float, default=0.5)
parser.add_argument("--top-limit", type=float, default=2.5)
parser.add_argument("--rail-limit", type=float, default=3.0)
parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
parser.add_argument("--result", required=True)
arguments = parser.parse_args()

faults = []


def fault(text):
    faults.append(text)
    print("FAULT " + text)


def drops(path):
    """drop in percent of each rail, from the items of the report's ir check"""
    if not os.path.exists(path):
        sys.exit(f"no sign-off report {path}")
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        sys.exit(f"{path} has no ir check with items")

    # the report must be of the layout that stands now
    for name, digest in report.get("inputs", {}).items():
        if name.endswith((".def", ".odb")) and os.path.exists(name):
            with open(name, "rb") as handle:
                if hashlib.sha256(handle.read()).hexdigest() != digest:
                    fault(f"{path} was made from another {name}")
    found = {}
    for item in check["items"]:
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        number = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if match and number:
            found[match.group(1)] = float(number.group(1))
    return report.get("top", path), found


slice_name, slice_drops = drops(arguments.slice_report)
top_name, top_drops = drops(arguments.top_report)
parts = []
for rail in arguments.rails:
    if rail not in slice_drops or rail not in top_drops:
        sys.exit(f"no drop of {rail} in both reports")
    inside = slice_drops[rail]
    outside = top_drops[rail]
    total = inside + outside
    parts.append(f"{rail} {inside:.3f} + {outside:.3f} = {total:.3f}%")
    if inside > arguments.slice_limit:
        fault(f"{rail} drops {inside:.3f}% in {slice_name}, over its share of {arguments.slice_limit:g}%")
    if outside > arguments.top_limit:
        fault(f"{rail} drops {outside:.3f}% in {top_name}, over its share of {arguments.top_limit:g}%")
    if total > arguments.rail_limit:
        fault(f"{rail} drops {total:.3f}% in all, over {arguments.rail_limit:g}%")

figure = f"{slice_name} + {top_name}: " + ", ".join(parts)
limit = f"{arguments.slice_limit:g} + {arguments.top_limit:g} = {arguments.rail_limit:g}%"
sys.exit(result.write(arguments.result, "ir_shares", figure, limit, not faults))
