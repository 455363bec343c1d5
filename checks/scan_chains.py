import argparse
import collections
import fnmatch
import re
import sys

import layout_files
import result
from netlist import read_module

parser = argparse.ArgumentParser(description="scan chains traced through the netlists of both levels")
parser.add_argument("--top", help="netlist of gsr_top; without it the slice is traced alone")
parser.add_argument("--slice", required=True, help="netlist of gsr_slice")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--top-exclude", nargs="*", default=[], help="top flops that stay out of the chains")
parser.add_argument("--slice-exclude", nargs="*", default=[], help="slice flops that stay out of the chains")
parser.add_argument("--release-top", help="the release's netlist of gsr_top, when --top is an ECO on it")
parser.add_argument("--added", type=int, default=0, help="scan flops that the ECO adds to the top's chains")
parser.add_argument("--result", required=True)
arguments = parser.parse_args()

lef = layout_files.Lef(arguments.lef)
SCAN_FLOP = re.compile(r"^SDFH")
SCAN_TWIN = re.compile(r"^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")

faults = []


def fault(text):
    faults.append(text)
    if len(faults) <= 20:
        print("FAULT " + text)


def direction(master, pin):
    pins = lef.macros[master]["pins"]
    if pin in pins:
        return pins[pin]["direction"]
    for name, entry in pins.items():
        if name.startswith(pin + "["):
            return entry["direction"]
    raise ValueError(f"{master} has no pin {pin} in its LEF")


# each net's driver: a cell output, a port of the top, or another net joined by an assignment or a
# level boundary
driver = {}
flops = {}
plain = []


def add_level(instances, prefix, exclude, expand, ports):
    for master, name, pins in instances:
        if master == "assign":
            driver[prefix + pins["Y"][0]] = ("net", prefix + pins["A"][0])
            continue
        full = prefix + name
        if master in expand:
            inner_widths, inner_directions = ports
            for pin, nets in pins.items():
                if pin in inner_widths:
                    msb, lsb = inner_widths[pin]
                    step = -1 if msb >= lsb else 1
                    inner = [f"{full}/{pin}[{index}]" for index in range(msb, lsb + step, step)]
                else:
                    inner = [f"{full}/{pin}"]
                for outer, net in zip(nets, inner):
                    if outer == "constant":
                        continue
                    if inner_directions.get(pin) == "input":
                        driver[net] = ("net", prefix + outer)
                    else:
                        driver[prefix + outer] = ("net", net)
            continue
        if master not in lef.macros:
            raise ValueError(f"{master} has no LEF view")
        inputs = {}
        for pin, nets in pins.items():
            if direction(master, pin) == "OUTPUT":
                for net in nets:
                    driver[prefix + net] = ("cell", full, master, inputs)
            elif nets and nets[0] != "constant":
                inputs[pin] = prefix + nets[0]
        if SCAN_FLOP.match(master):
            flops[full] = inputs
        elif SCAN_TWIN.match(master) and not any(fnmatch.fnmatchcase(name, pattern) for pattern in exclude):
            plain.append(full)


def source(net):
    """the port, scan flop or other cell that drives a net through buffers, inverters and boundaries"""
    seen = 0
    while net in driver and seen < 10000:
        seen += 1
        entry = driver[net]
        if entry[0] == "net":
            net = entry[1]
            continue
        _, name, master, inputs = entry
        if SCAN_FLOP.match(master):
            return ("flop", name)
        if PASSING.match(master) and "A" in inputs:
            net = inputs["A"]
            continue
        return ("cell", name)
    if net == "constant":
        return ("constant", net)
    return ("port", net)


slice_widths, slice_directions, slice_instances = read_module(arguments.slice)
if arguments.top:
    top_widths, top_directions, top_instances = read_module(arguments.top)
    add_level(top_instances, "", arguments.top_exclude, {"gsr_slice"}, (slice_widths, slice_directions))
    for copy in SLICES:
        add_level(slice_instances, copy + "/", arguments.slice_exclude, set(), None)
    widths = top_widths
    own = "gsr_top"
else:
    add_level(slice_instances, "", arguments.slice_exclude, set(), None)
    widths = slice_widths
    own = "gsr_slice"

# links: the scan input of every scan flop comes from a scan input port or from one other scan flop
following = {}
starts = {}
for name, inputs in flops.items():
    kind, what = source(inputs.get("SE", "constant"))
    if kind != "port" or what != "scan_en":
        fault(f"{name} takes its shift enable from {kind} {what}")
    kind, what = source(inputs.get("SI", "constant"))
    if kind == "port" and what.startswith("scan_in["):
        if what in starts:
            fault(f"{what} feeds two scan inputs")
        starts[what] = name
    elif kind == "flop":
        if what in following:
            fault(f"{what} feeds two scan inputs")
        following[what] = name
    else:
        fault(f"{name} takes its scan input from {kind} {what}")
for name in plain[:5]:
    print(f"  {name} is not scanned")
if plain:
    fault(f"{len(plain)} flops with a scan twin are not scanned")

# chains from each scan_in bit to the scan_out bit of the same index
if "scan_in" not in widths or "scan_out" not in widths:
    sys.exit("the netlist has no scan_in and scan_out ports")
msb, lsb = widths["scan_in"]
chains = {}
on_chain = set()
chain_of = {}
for index in range(min(msb, lsb), max(msb, lsb) + 1):
    port = f"scan_in[{index}]"
    if port not in starts:
        fault(f"no chain starts at {port}")
        continue
    flop = starts[port]
    members = [flop]
    while flop in following and len(members) <= len(flops):
        flop = following[flop]
        members.append(flop)
    kind, what = source(f"scan_out[{index}]")
    if kind != "flop" or what != flop:
        fault(f"scan_out[{index}] is driven by {kind} {what}, not by the end of its chain")
    levels = {member.split("/")[0] if "/" in member else own for member in members}
    if len(levels) != 1:
        fault(f"chain {index} runs through {' and '.join(sorted(levels))}")
    chains[index] = (levels.pop(), len(members))
    on_chain.update(members)
    chain_of.update((member, index) for member in members)
if len(on_chain) != len(flops):
    fault(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops are on no chain")

# an ECO joins its new flops to the chains beside standing ones and leaves the release's chains as they were,
# so exactly its own flops are new, none is gone, and the balance is that of the release's flops
added = set()
if arguments.release_top:
    release_flops = {name for master, name, _ in read_module(arguments.release_top)[2] if SCAN_FLOP.match(master)}
    top_flops = {name for name in flops if "/" not in name}
    added = top_flops - release_flops
    if len(added) != arguments.added:
        fault(f"{len(added)} scan flops of the top are not in the release, against {arguments.added} that the ECO adds")
    if release_flops - top_flops:
        fault(f"{len(release_flops - top_flops)} scan flops of the release are gone, first {sorted(release_flops - top_flops)[0]}")

# balance within each level's chains
groups = collections.defaultdict(list)
for index, (level, length) in sorted(chains.items()):
    new = sum(chain_of.get(name) == index for name in added)
    groups[level].append(length - new)
    print(f"chain {index}: {length} flops in {level}" + (f", {new} of them added by the ECO" if new else ""))
for level, lengths in groups.items():
    if max(lengths) - min(lengths) > 1:
        fault(f"the chains of {level} are not balanced: {' '.join(map(str, lengths))}")

described = " ".join(f"{level} {'/'.join(map(str, lengths))}" for level, lengths in sorted(groups.items()))
figure = f"{len(chains)} chains, {len(on_chain)} of {len(flops)} scan flops ({described}), {len(faults)} faults"
if arguments.release_top:
    figure = f"{len(chains)} chains, {len(on_chain)} of {len(flops)} scan flops, {len(added)} added by the ECO " \
             f"(release's flops {described}), {len(faults)} faults"
check = "scan_chains" if arguments.top else "scan_chains_gsr_slice"
sys.exit(result.write(arguments.result, check, figure, "0 faults", not faults))
