import argparse
import collections
import heapq
import re
import sys

import layout_files
import result
from netlist import read_module

parser = argparse.ArgumentParser(description="register stages from the emit input registers to the rasterizer "
                                             "output register, counted in the netlists of both levels")
parser.add_argument("--top", required=True, help="netlist of gsr_top")
parser.add_argument("--slice", required=True, help="netlist of gsr_slice")
parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and slice abstract LEFs, for pin directions")
parser.add_argument("--limit", type=int, default=11)
parser.add_argument("--result", required=True)
arguments = parser.parse_args()

lef = layout_files.Lef(arguments.lef)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TEST_PINS = {"SI", "SE", "CLK", "clk"}

# a ring SRAM holds a beat for one write and one read, so its data inputs count two stages and its
# address and controls one; an unspilled beat passes the ring, so only paths through a ring SRAM's data
# count, and the spilled beats' way from the slice input to its output register is left out
SRAM_DATA_PINS = {"wd_in", "w_mask_in"}
RING_MACRO = "fakeram_256x128"


def pin_bits(master, pin, count):
    """names of a master's pin bits, most significant first, as its LEF gives them"""
    if count == 1 and pin in lef.macros[master]["pins"]:
        return [pin]
    names = [name for name in lef.macros[master]["pins"] if re.fullmatch(re.escape(pin) + r"\[\d+\]", name)]
    names.sort(key=lambda name: -int(name[name.index("[") + 1:-1]))
    if len(names) != count:
        raise ValueError(f"{master} pin {pin} has {len(names)} bits in its LEF, {count} connected")
    return names


graph = collections.defaultdict(list)


def add_level(path, prefix, expand):
    widths, directions, instances = read_module(path)
    for master, name, pins in instances:
        if master == "assign":
            for left, right in zip(pins["Y"], pins["A"]):
                graph[prefix + right].append((prefix + left, 0, False))
            continue
        if master in expand:
            inner = f"{prefix}{name}/"
            for pin, nets in pins.items():
                for pin_name, net in zip(pin_bits(master, pin, len(nets)), nets):
                    direction = lef.macros[master]["pins"][pin_name]["direction"]
                    if direction == "INPUT":
                        graph[prefix + net].append((inner + pin_name, 0, False))
                    else:
                        graph[inner + pin_name].append((prefix + net, 0, False))
            continue
        if master not in lef.macros:
            raise ValueError(f"{master} has no LEF view")
        if CLOCK_GATE.match(master):
            continue
        inputs = []
        outputs = []
        for pin, nets in pins.items():
            for pin_name, net in zip(pin_bits(master, pin, len(nets)), nets):
                if net == "constant":
                    continue
                direction = lef.macros[master]["pins"][pin_name]["direction"]
                if direction == "OUTPUT":
                    outputs.append(prefix + net)
                elif pin not in TEST_PINS:
                    inputs.append((pin, prefix + net))
        block = lef.macros[master]["class"].startswith("BLOCK")
        for pin, net in inputs:
            if block:
                weight = 2 if pin in SRAM_DATA_PINS else 1
            else:
                weight = 1 if SEQUENTIAL.match(master) else 0
            ring = master == RING_MACRO and pin in SRAM_DATA_PINS
            for output in outputs:
                graph[net].append((output, weight, ring))
    return instances


add_level(arguments.slice, "u_slice0/", set())
top_instances = add_level(arguments.top, "", {"gsr_slice"})
for copy in ("u_slice1", "u_slice2", "u_slice3"):
    add_level(arguments.slice, f"{copy}/", set())

# starts: the Q nets of each emit stage's data bits; ends: the D nets of the rasterizer data registers
ends = set()
starts = collections.defaultdict(list)
for master, name, pins in top_instances:
    if master == "assign" or not SEQUENTIAL.match(master):
        continue
    match = re.match(r"u_emit(\d)\.main_word\[(\d+)\]", name)
    if match and int(match.group(2)) < 256:
        starts[int(match.group(1))] += [net for pin, nets in pins.items() if pin in ("Q", "QN") for net in nets]
    if re.match(r"u_merger\.u_output\.rast_data\[\d+\]", name):
        ends.update(net for pin, nets in pins.items() if pin == "D" for net in nets)
if len(starts) != 4 or not ends:
    sys.exit(f"found {len(starts)} emit stages and {len(ends)} rasterizer data registers in {arguments.top}")


def stages(sources):
    """fewest register stages from the sources to any end through a ring SRAM, by Dijkstra's search over
    nets paired with whether the path has passed the ring"""
    distance = {(net, False): 0 for net in sources}
    queue = [(0, net, False) for net in sources]
    heapq.heapify(queue)
    while queue:
        cost, net, passed = heapq.heappop(queue)
        if cost > distance[(net, passed)]:
            continue
        if passed and net in ends:
            return cost
        for following, weight, ring in graph.get(net, ()):
            state = (following, passed or ring)
            if cost + weight < distance.get(state, 1 << 30):
                distance[state] = cost + weight
                heapq.heappush(queue, (cost + weight, following, passed or ring))
    return None


latencies = []
for slice_index in sorted(starts):
    count = stages(starts[slice_index])
    if count is None:
        sys.exit(f"no path from u_emit{slice_index} to the rasterizer data registers")
    # the rasterizer output register itself takes the last cycle
    latencies.append(count + 1)
    print(f"u_emit{slice_index} to the rasterizer output register: {count + 1} cycles")

figure = "structural, " + " ".join(str(latency) for latency in latencies) + " cycles for slices 0 to 3"
sys.exit(result.write(arguments.result, "latency_cycles", figure, f"{arguments.limit} cycles",
                      max(latencies) <= arguments.limit))
