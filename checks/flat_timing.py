import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description="flat timing summary: every slack, every margin to the slice budgets and "
                                             "hold inside the slices must be at least 0")
parser.add_argument("--summary", required=True)
parser.add_argument("--sessions", nargs="+", required=True, help="session folders, each named MODE_CORNER")
parser.add_argument("--instances", nargs="+", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = []


def endpoints(count):
    return f"{count:.0f} failing endpoint" + ("" if count == 1 else "s")


def report(text):
    lines.append(text)
    print(text)


def worst_path(folder, name):
    """start and end of the path of least slack in a session's path report"""
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        return f"no {name}"
    worst = None
    start = end = None
    for line in open(path):
        match = re.match(r"(Startpoint|Endpoint): (\S+)", line)
        if match:
            if match.group(1) == "Startpoint":
                start = match.group(2)
            else:
                end = match.group(2)
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \(", line)
        if match and start and end and (worst is None or float(match.group(1)) < worst[0]):
            worst = (float(match.group(1)), start, end)
    if worst is None:
        return f"no path in {name}"
    return f"worst path {worst[1]} to {worst[2]} ({worst[0]:.1f} ps)"


# session folders and their files
sessions = {}
for folder in arguments.sessions:
    mode, _, corner = os.path.basename(os.path.normpath(folder)).partition("_")
    sessions[(mode, corner)] = folder
    for name in ["design.txt", "slice_summary.txt"]:
        if not os.path.exists(os.path.join(folder, name)):
            report(f"FAULT {mode} {corner}: {os.path.join(folder, name)} is missing")

# summary lines: one of the whole design per session, one per slice copy and session
design = {}
copies = {}
if not os.path.exists(arguments.summary):
    report(f"FAULT {arguments.summary} is missing")
    summary = []
else:
    summary = open(arguments.summary).read().split("\n")
for number, line in enumerate(summary, 1):
    fields = line.split()
    if not fields or line.startswith(("flat timing of ", "slice pins: ")) or fields[0] == "mode":
        continue
    key = tuple(fields[:2])
    if key not in sessions or len(fields) not in (8, 15):
        report(f"FAULT {arguments.summary} line {number} is not a line of the summary: {line.strip()}")
        continue
    try:
        if len(fields) == 8:
            values = [float(value) for value in fields[2:]]
            table, name = design, key
        else:
            values = [float(value) for value in fields[3:8]] + [fields[8], float(fields[9]), fields[10]] + \
                [float(value) for value in fields[11:]]
            table, name = copies, key + (fields[2],)
    except ValueError:
        report(f"FAULT {arguments.summary} line {number} has a figure that is not a number: {line.strip()}")
        continue
    if name in table:
        report(f"FAULT {arguments.summary} line {number} repeats {' '.join(name)}")
    table[name] = values

# whole design
for (mode, corner), folder in sessions.items():
    if (mode, corner) not in design:
        report(f"FAULT {mode} {corner}: no line of the whole design in the summary")
        continue
    wns, tns, setup_failing, hold, hold_tns, hold_failing = design[(mode, corner)]
    if wns < 0 or setup_failing > 0:
        report(f"MISS {mode} {corner}: setup WNS {wns:.1f} ps, TNS {tns:.1f} ps, {endpoints(setup_failing)}, "
               f"{worst_path(folder, 'setup_paths.txt')}")
    if hold < 0 or hold_failing > 0:
        report(f"MISS {mode} {corner}: hold {hold:.1f} ps, TNS {hold_tns:.1f} ps, {endpoints(hold_failing)}, "
               f"{worst_path(folder, 'hold_paths.txt')}")

# slice copies
crossings = ["setup through the input pins", "hold through the input pins", "setup through the output pins",
             "hold through the output pins"]
for mode, corner in sessions:
    for instance in arguments.instances:
        name = (mode, corner, instance)
        if name not in copies:
            report(f"FAULT {mode} {corner} {instance}: no line of the slice copy in the summary")
            continue
        values = copies[name]
        label = f"{mode} {corner} {instance}"
        for text, slack in zip(crossings, values[:4]):
            if slack < 0:
                report(f"MISS {label}: flat {text} {slack:.1f} ps")
        setup_margin, setup_group, hold_margin, hold_group = values[4:8]
        if setup_margin < 0:
            report(f"MISS {label}: setup margin to the slice budget {setup_margin:.1f} ps at port group {setup_group}")
        if hold_margin < 0:
            report(f"MISS {label}: hold margin to the slice budget {hold_margin:.1f} ps at port group {hold_group}")
        inside, inside_failing, alone, alone_failing = values[8:]
        if inside < 0 or inside_failing > 0:
            report(f"MISS {label}: hold inside the slice {inside:.1f} ps, {endpoints(inside_failing)}")
        if alone < 0 or alone_failing > 0:
            report(f"MISS {label}: hold inside the slice timed alone {alone:.1f} ps, {endpoints(alone_failing)}")

misses = sum(line.startswith("MISS") for line in lines)
faults = sum(line.startswith("FAULT") for line in lines)
if misses or faults:
    report(f"flat timing fails: misses {misses}, faults {faults}")
else:
    report(f"flat timing met in {len(sessions)} sessions: setup, hold, the slice budgets of "
           f"{len(arguments.instances)} copies and hold inside them")
os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
sys.exit(1 if misses or faults else 0)
