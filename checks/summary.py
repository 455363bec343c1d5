import argparse
import os
import sys

parser = argparse.ArgumentParser(description="table of the project's own checks from their result rows")
parser.add_argument("--results", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("checks", nargs="+")
arguments = parser.parse_args()

rows = []
for check in arguments.checks:
    path = os.path.join(arguments.results, check + ".result")
    if not os.path.exists(path):
        rows.append([check, "did not run (see its log)", "", "MISS"])
        continue
    fields = open(path).read().rstrip("\n").split("\t")
    if len(fields) != 4:
        rows.append([check, "unreadable result", "", "MISS"])
        continue
    rows.append(fields)

widths = [max(len(row[column]) for row in rows + [["check", "figure", "limit", "verdict"]]) for column in range(4)]
lines = ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()
         for row in [["check", "figure", "limit", "verdict"]] + rows]
misses = sum(row[3] != "pass" for row in rows)
lines.append(f"{len(rows) - misses} of {len(rows)} checks pass")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
