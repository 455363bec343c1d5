import argparse
import collections
import re
import sys

import layout_files
from netlist import read_module

parser = argparse.ArgumentParser(description="cells and registers per unit of both levels, from the synthesized netlists")
parser.add_argument("--top", required=True, help="synthesized netlist of gsr_top")
parser.add_argument("--slice", required=True, help="synthesized netlist of gsr_slice")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for pin directions")
parser.add_argument("--top-limit", type=int, default=90000)
parser.add_argument("--slice-limit", type=int, default=15000)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lef = layout_files.Lef(arguments.lef)
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")

# units by instance name, the first pattern that matches; ports by their prefix
TOP_UNITS = [
    (r"u_emit\d\.", "emit input stage (four)"),
    (r"u_decoder\.", "command decoder"),
    (r"u_order\.", "primitive-order queue"),
    (r"u_merger\.g_records\[", "order merger, strip records (four)"),
    (r"u_merger\.u_planner\.", "order merger, planner"),
    (r"u_merger\.u_issuer\.", "order merger, issuer"),
    (r"u_merger\.u_output\.", "order merger, output and credits"),
    (r"u_merger\.", "order merger, sequencing"),
    (r"u_readback\.", "spill readback buffer"),
    (r"u_combiner\.", "spill write combiner"),
    (r"u_streamout\.", "streamout buffer"),
    (r"u_axi\.", "AXI4 master"),
    (r"u_status\.", "status encoder"),
    (r"u_sensor_if\.", "sensor interface"),
    (r"u_reset\.g_port\[", "port enables"),
    (r"u_reset\.", "reset and test control"),
]
TOP_PORTS = [
    (r"emit\d_", "emit input stage (four)"),
    (r"rast_", "order merger, output and credits"),
    (r"axi_", "AXI4 master"),
    (r"cmd_", "command decoder"),
    (r"sts_", "status encoder"),
    (r"(scan_|rst_n|test_mode)", "reset and test control"),
]
SLICE_UNITS = [
    (r"u_input\.", "emit input"),
    (r"u_write\.", "ring write control"),
    (r"u_ring\.", "ring banks"),
    (r"u_desc_queue\.", "descriptor queue"),
    (r"u_read\.", "ring read control"),
    (r"u_output\.", "output stage"),
    (r"u_config\.", "configuration"),
    (r"u_stats\.", "counters"),
    (r"", "grant, requests and reset stage"),
]
SLICE_PORTS = [
    (r"emit_", "emit input"),
    (r"out_", "output stage"),
    (r"desc_", "descriptor queue"),
    (r"(cfg_|spl_)", "configuration"),
    (r"stat_", "counters"),
    (r"", "grant, requests and reset stage"),
]


def unit_of(name, rules):
    for pattern, unit in rules:
        if re.match(pattern, name):
            return unit
    return None


def outputs_of(master, pin):
    pins = lef.macros[master]["pins"]
    entry = pins.get(pin) or next((value for key, value in pins.items() if key.startswith(pin + "[")), None)
    if entry is None:
        raise ValueError(f"{master} has no pin {pin} in its LEF")
    return entry["direction"] == "OUTPUT"


def count(path, unit_rules, port_rules, boxes):
    """cells and registers per unit: a named cell by its name, an unnamed one by the nearest named cell or port
    that it feeds, or else by the nearest that feeds it"""
    widths, directions, instances = read_module(path)
    drivers = {}
    loads = collections.defaultdict(list)
    cells = {}
    for master, name, pins in instances:
        if master == "assign":
            continue
        if master in boxes or lef.macros.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        if master not in lef.macros:
            raise ValueError(f"{master} has no LEF view")
        inputs, outputs = [], []
        for pin, nets in pins.items():
            for net in nets:
                if net == "constant":
                    continue
                (outputs if outputs_of(master, pin) else inputs).append(net)
        cells[name] = (master, inputs, outputs)
        for net in outputs:
            drivers[net] = name
        for net in inputs:
            loads[net].append(name)
    for master, name, pins in instances:
        if master == "assign":
            drivers.setdefault(pins["Y"][0], None)
            loads[pins["A"][0]].append(("assign", pins["Y"][0]))

    unit = {}
    named = [name for name in cells if not re.match(r"^_\d+_$", name)]
    for name in named:
        found = unit_of(name, unit_rules)
        if found is None:
            sys.exit(f"{name} belongs to no unit")
        unit[name] = found

    # backward from the inputs of named cells and from output ports, one level at a time
    frontier = [(unit[name], net) for name in sorted(named) for net in cells[name][1]]
    for port, kind in sorted(directions.items()):
        if kind == "output":
            bits = [port] if port not in widths else [f"{port}[{index}]" for index in
                                                      range(min(widths[port]), max(widths[port]) + 1)]
            frontier += [(unit_of(port, port_rules), bit) for bit in bits]
    assigned = {net for _, net in frontier}
    while frontier:
        following = []
        for owner, net in frontier:
            name = drivers.get(net)
            if name is None or name in unit:
                continue
            unit[name] = owner
            for source in cells[name][1]:
                following.append((owner, source))
        frontier = following

    # forward from the outputs of every assigned cell, for cells that feed only the slices or nothing
    frontier = [(unit[name], net) for name in sorted(unit) for net in cells[name][2]]
    while frontier:
        following = []
        for owner, net in frontier:
            for load in loads.get(net, ()):
                if isinstance(load, tuple) or load in unit:
                    continue
                unit[load] = owner
                following += [(owner, output) for output in cells[load][2]]
        frontier = following

    table = collections.OrderedDict((label, [0, 0]) for _, label in unit_rules)
    table["not attributed"] = [0, 0]
    for name, (master, _, _) in cells.items():
        row = table[unit.get(name, "not attributed")]
        row[0] += 1
        if SEQUENTIAL.match(master):
            row[1] += 1
    if not table["not attributed"][0]:
        del table["not attributed"]
    return table


top = count(arguments.top, TOP_UNITS, TOP_PORTS, {"gsr_slice"})
slice_table = count(arguments.slice, SLICE_UNITS, SLICE_PORTS, set())
top_cells = sum(row[0] for row in top.values())
top_registers = sum(row[1] for row in top.values())
slice_cells = sum(row[0] for row in slice_table.values())
slice_registers = sum(row[1] for row in slice_table.values())


def row(lines, first, cells, registers, note=""):
    lines += [f"   * - {first}", f"     - {cells:,}", f"     - {registers:,}", f"     - {note}"]


lines = [f".. generated by checks/unit_cells.py (make unit-cells) from {arguments.top} and {arguments.slice}",
         "", ".. list-table::", "   :header-rows: 1", "", "   * - unit of ``gsr_top``", "     - cells",
         "     - registers", "     - note"]
for label, (cells, registers) in top.items():
    row(lines, label, cells, registers)
row(lines, "top's own logic", top_cells, top_registers,
    f"{100.0 * top_cells / arguments.top_limit:.0f}% of the {arguments.top_limit:,} limit")
for copy in range(4):
    row(lines, f"``u_slice{copy}``", slice_cells, slice_registers, "one slice netlist")
row(lines, "all levels", top_cells + 4 * slice_cells, top_registers + 4 * slice_registers)
lines += ["", ".. list-table::", "   :header-rows: 1", "", "   * - unit of ``gsr_slice``", "     - cells",
          "     - registers", "     - note"]
for label, (cells, registers) in slice_table.items():
    row(lines, label, cells, registers)
row(lines, "slice", slice_cells, slice_registers,
    f"{100.0 * slice_cells / arguments.slice_limit:.0f}% of the {arguments.slice_limit:,} limit")
with open(arguments.out, "w") as handle:
    handle.write("\n".join(line.rstrip() for line in lines) + "\n")
print(f"gsr_top {top_cells} cells, {top_registers} registers; gsr_slice {slice_cells} cells, {slice_registers} registers")
