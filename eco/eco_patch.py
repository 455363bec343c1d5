#!/usr/bin/env python3
"""Gate-level patch of a functional ECO: the cells to add to a routed netlist, the pins to connect again and the
cells left without loads, so that the routed netlist computes what a new synthesized netlist computes.

usage: eco_patch.py ROUTED.v ROUTED.def NEW.v PATCH.json --lib LIB... [--scan-master CELL]

Both netlists are simulated from the same random register states, inputs and macro outputs (bit-parallel, in
several densities), with scan enable held at 0. A register, output port, macro pin or clock gate whose input
differs is a changed end. Its new cone is copied from the new netlist down to nets that already exist in the
routed netlist with the same values (or their complement, through one inverter); the rest of the old cone is
left without loads and removed. The match rests on simulation alone, so the patched netlist must then be proved
equal to the new one."""
import argparse
import gzip
import itertools
import json
import random
import re
import sys
from collections import defaultdict

CHUNK = 2048
WIDTH = 8 * CHUNK
MASK = (1 << WIDTH) - 1

# nets that the late input reaches are split where they fan out this far, so that the cones above them are
# copied once
SPLIT_FANOUT = 4
SPLIT_DEPTH = 3


def words(name):
    # half the patterns at density 1/2, then 1/8 and 7/8, so that wide decodes and wide ORs both toggle, and two
    # chunks in which every bit of a bus takes its bus's value, alone and with one bit in eight flipped, so that
    # counters carry through all their bits. With density 1/2 alone, two ends whose new logic differs only in
    # such cases went unpatched
    rng = random.Random(name)
    bus = random.Random(re.sub(r"\[\d+\]$", "", name))
    parts = [rng.getrandbits(CHUNK) for _ in range(4)]
    a, b, c = (rng.getrandbits(CHUNK) for _ in range(3))
    parts += [a & b & c, a | b | c]
    shared = bus.getrandbits(CHUNK)
    a, b, c = (rng.getrandbits(CHUNK) for _ in range(3))
    parts += [shared, bus.getrandbits(CHUNK) ^ (a & b & c)]
    value = 0
    for index, part in enumerate(parts):
        value |= part << (index * CHUNK)
    return value


# cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "logic"
        self.state_pins = {}
        self.area = 0.0

    def evaluate(self, pin, values):
        return self.outputs[pin](values) & MASK


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: f"v['{m.group(1)}']", expression)
    return eval(f"lambda v: {expression}")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name in cells:
            continue
        depth, position = 1, match.end()
        while depth:
            nxt = re.compile(r"[{}]").search(text, position)
            depth += 1 if text[nxt.start()] == "{" else -1
            position = nxt.end()
        body = text[match.end():position]
        cell = Cell(name)
        area = re.search(r"\barea\s*:\s*([0-9.]+)", body)
        cell.area = float(area.group(1)) if area else 0.0
        if re.search(r"\bff\s*\(|\blatch\s*\(", body):
            cell.kind = "register"
        if "clock_gating_integrated_cell" in body:
            cell.kind = "clock_gate"
        for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
            start = pin.end()
            depth, position = 1, start
            while depth:
                nxt = re.compile(r"[{}]").search(body, position)
                depth += 1 if body[nxt.start()] == "{" else -1
                position = nxt.end()
            pin_body = body[start:position]
            if pin.group(1) == "pin" and re.search(r"\bbus\s*\(", body[:pin.start()][-2000:]) and False:
                continue
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction:
                continue
            pin_name = pin.group(2)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction.group(1) == "output":
                if cell.kind == "logic" and function:
                    cell.outputs[pin_name] = compile_function(function.group(1))
                else:
                    cell.outputs[pin_name] = None
                    if cell.kind == "register" and function:
                        cell.state_pins[pin_name] = "N" in function.group(1) or "!" in function.group(1)
            elif direction.group(1) == "input":
                cell.inputs.append(pin_name)
        if cell.kind == "logic" and (not cell.outputs or any(f is None for f in cell.outputs.values())):
            cell.kind = "macro"
        cells[name] = cell


# netlists

class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.aliases = {}
        with open(path) as file:
            text = re.sub(r"//[^\n]*", "", re.sub(r"/\*.*?\*/", "", file.read(), flags=re.S))
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith(("module", "endmodule", "wire")):
                if statement.startswith("endmodule"):
                    continue
                if statement.startswith("module"):
                    continue
                if statement.startswith("wire") or not statement:
                    continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            if statement.startswith(("input", "output")):
                direction, rest = statement.split(None, 1)
                width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
                names = self.inputs if direction == "input" else self.outputs
                if width:
                    high, low, name = int(width.group(1)), int(width.group(2)), width.group(3).strip()
                    names.extend(f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1))
                else:
                    names.append(net_name(rest))
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.aliases[net_name(left)] = net_name(right)
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                sys.exit(f"unparsed statement in {path}: {statement[:200]}")
            cell, name, body = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                connection = pin.group(2).strip()
                if not connection:
                    continue
                if connection.startswith("{"):
                    parts = [p.strip() for p in connection[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        pins[f"{pin.group(1)}[{len(parts) - 1 - index}]"] = net_name(part)
                else:
                    pins[pin.group(1)] = net_name(connection)
            self.instances[name.lstrip("\\")] = (cell, pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def register_name(instance):
    return instance.split("$")[0]


class Model:
    """values of every net of one netlist, with registers, inputs and macro outputs as shared random words"""

    def __init__(self, netlist, cells, held):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                sys.exit(f"no Liberty view of {cell_name} ({name})")
            for pin, net in pins.items():
                net = netlist.resolve(net)
                base = pin.split("[")[0]
                if pin in cell.outputs or base in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in netlist.inputs:
            net = netlist.resolve(port)
            self.values[net] = held.get(port, words("port:" + port)) if port not in held else held[port]
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            if top not in self.driver:
                sys.exit(f"net {top} has no driver")
            name, pin = self.driver[top]
            cell_name, pins = self.netlist.instances[name]
            cell = self.cells[cell_name]
            if cell.kind == "register":
                state = words("register:" + register_name(name))
                self.values[top] = (~state & MASK) if cell.state_pins.get(pin) else state
                stack.pop()
                continue
            if cell.kind in ("macro", "clock_gate"):
                self.values[top] = words(f"{cell.kind}:{name}/{pin}")
                stack.pop()
                continue
            missing = [self.netlist.resolve(pins[p]) for p in cell.inputs
                       if p in pins and self.netlist.resolve(pins[p]) not in self.values]
            if missing:
                if len(stack) > 200000:
                    sys.exit("combinational loop")
                stack.extend(missing)
                continue
            inputs = {p: self.values[self.netlist.resolve(pins[p])] if p in pins else 0 for p in cell.inputs}
            self.values[top] = cell.evaluate(pin, inputs)
            stack.pop()
        return self.values[net]


def read_places(path):
    places = {}
    with open(path) as file:
        text = file.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.M):
        places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("routed_def")
    parser.add_argument("new")
    parser.add_argument("patch")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scan-master", default="SDFHx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="alert_eco_")
    parser.add_argument("--late", help="input port that ends reach through their cones late: each such end becomes a "
                        "choice on that port between its two cofactor cones")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    routed = Netlist(arguments.routed)
    new = Netlist(arguments.new)
    places = read_places(arguments.routed_def)
    held = {"scan_en": 0}
    old_model = Model(routed, cells, held)
    new_model = Model(new, cells, held)

    old_registers = {register_name(n): n for n, (c, _) in routed.instances.items() if cells[c].kind == "register"}
    new_registers = {register_name(n): n for n, (c, _) in new.instances.items() if cells[c].kind == "register"}
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        sys.exit(f"registers of the routed netlist missing from the new one: {missing[:10]}")

    # values of every routed net, for the cut
    def values_index(model, reached=()):
        index = defaultdict(list)
        for net in model.driver:
            value = model.value(net)
            if value in (0, MASK) or net in reached:
                continue
            name, _ = model.driver[net]
            if cells[routed.instances[name][0]].kind == "clock_gate":
                continue
            index[value].append(net)
        for port in routed.inputs:
            net = routed.resolve(port)
            if model.values[net] not in (0, MASK):
                index[model.values[net]].append(net)
        return index

    by_value = values_index(old_model)
    contexts = {None: (new_model, by_value)}
    if arguments.late:
        # a cofactor cone takes no routed net that the late input reaches, or the input would still pass
        # through it
        sides = {}
        for side, value in ((0, 0), (1, MASK)):
            fixed = dict(held, **{arguments.late: value})
            sides[side] = (Model(new, cells, fixed), Model(routed, cells, fixed))
        reached = {net for net in old_model.driver if sides[0][1].value(net) != sides[1][1].value(net)}
        reached.update(routed.resolve(p) for p in routed.inputs if p == arguments.late)
        for side, (new_side, old_side) in sides.items():
            contexts[side] = (new_side, values_index(old_side, reached))

    def place_of_net(net):
        if net in old_model.driver:
            return places.get(old_model.driver[net][0])
        return None

    # cells between a net and its registers or inputs, buffers included, as a measure of its arrival
    levels = {}

    def level(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in levels:
                stack.pop()
                continue
            if top not in old_model.driver:
                levels[top] = 0
                stack.pop()
                continue
            name, _ = old_model.driver[top]
            cell_name, pins = routed.instances[name]
            cell = cells[cell_name]
            if cell.kind != "logic":
                levels[top] = 0
                stack.pop()
                continue
            inputs = [routed.resolve(pins[p]) for p in cell.inputs if p in pins]
            missing = [n for n in inputs if n not in levels]
            if missing:
                stack.extend(missing)
                continue
            levels[top] = 1 + max((levels[n] for n in inputs), default=0)
            stack.pop()
        return levels[net]

    # of the nets that carry a value, the one with the fewest cells behind it, and a cell level for every
    # 25 um from the end that it feeds
    def best_match(candidates, target):
        return min(candidates, key=lambda n: (level(n) + distance(place_of_net(n), target) / 25000, n))

    # changed ends: (routed instance or port, pin, new net)
    ends = []
    compared = 0
    for register, new_name in sorted(new_registers.items()):
        cell_name, pins = new.instances[new_name]
        if register not in old_registers:
            continue
        old_name = old_registers[register]
        old_pins = routed.instances[old_name][1]
        for pin in cells[cell_name].inputs:
            if pin in ("CLK", "SE", "SI") or pin not in pins:
                continue
            compared += 1
            if new_model.value(pins[pin]) != old_model.value(old_pins[pin]):
                ends.append((old_name, pin, pins[pin]))
    for name, (cell_name, pins) in new.instances.items():
        cell = cells[cell_name]
        if cell.kind not in ("macro", "clock_gate"):
            continue
        if name not in routed.instances:
            sys.exit(f"macro or clock gate {name} is not in the routed netlist")
        old_pins = routed.instances[name][1]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if pin in cell.outputs or base in cell.outputs or pin in ("CLK", "clk", "SE"):
                continue
            if pin not in old_pins:
                sys.exit(f"{name}/{pin} is not connected in the routed netlist")
            compared += 1
            if new_model.value(net) != old_model.value(old_pins[pin]):
                ends.append((name, pin, net))
    output_changes = []
    for port in new.outputs:
        compared += 1
        if port.startswith("scan_out"):
            continue
        if new_model.value(new.resolve(port)) != old_model.value(routed.resolve(port)):
            output_changes.append(port)
    print(f"{compared} ends compared, {len(ends)} changed, {len(output_changes)} output ports changed")
    if output_changes:
        sys.exit(f"output ports changed, which this patch does not handle: {output_changes}")

    # new registers
    created = {}
    new_nets = []
    count = [0]

    def fresh_net():
        count[0] += 1
        name = f"{arguments.prefix}net_{count[0]}"
        new_nets.append(name)
        return name

    added = []
    register_outputs = {}
    for register, new_name in sorted(new_registers.items()):
        if register in old_registers:
            continue
        cell_name, pins = new.instances[new_name]
        connections = {}
        for pin, net in pins.items():
            if pin in cells[cell_name].outputs:
                out = fresh_net()
                connections[pin] = out
                register_outputs[new.resolve(net)] = out
        added.append({"name": new_name, "master": arguments.scan_master, "pins": connections,
                      "register": True, "new_pins": pins})

    realized = {}
    constants = {0: "1'b0", MASK: "1'b1"}

    def new_cell(master, pins, base="cell"):
        entry = {"name": f"{arguments.prefix}{base}_{len(added)}", "master": master, "pins": pins}
        added.append(entry)
        return entry

    def inverter(net):
        out = fresh_net()
        new_cell("INVx1_ASAP7_75t_R", {"A": net, "Y": out}, "inv")
        return out

    def realize(net, target, side=None):
        net = new.resolve(net)
        key = (side, net)
        if key in realized:
            return realized[key]
        if net in register_outputs:
            realized[key] = register_outputs[net]
            return realized[key]
        model, index = contexts[side]
        value = model.value(net)
        if side is None and arguments.late and len(model.loads.get(net, [])) >= SPLIT_FANOUT and depends_late(net):
            realized[key] = choice(net, target, net)
            return realized[key]
        if side is not None and value in constants:
            realized[key] = constants[value]
            return realized[key]
        if value not in (0, MASK):
            candidates = index.get(value)
            if candidates:
                realized[key] = best_match(candidates, target)
                return realized[key]
            candidates = index.get(~value & MASK)
            if candidates:
                realized[key] = inverter(best_match(candidates, target))
                return realized[key]
        if net not in model.driver:
            sys.exit(f"new net {net} has no driver and no match")
        name, pin = model.driver[net]
        cell_name, pins = new.instances[name]
        if cells[cell_name].kind != "logic":
            sys.exit(f"new net {net} comes from {cell_name} {name}, which has no match in the routed netlist")
        inputs = {p: realize(pins[p], target, side) for p in cells[cell_name].inputs if p in pins}
        # a gate with a constant input, or with one net on two of its pins, which the router left joined at one
        # pin alone, becomes a smaller gate
        if any(n in constants.values() for n in inputs.values()) or len(set(inputs.values())) < len(inputs):
            realized[key] = reduced(cells[cell_name].outputs[pin], cells[cell_name].inputs, inputs, cell_name, pin)
            return realized[key]
        out = fresh_net()
        realized[key] = out
        new_cell(cell_name, dict(inputs, **{pin: out}))
        return out

    # a gate with constant inputs becomes one of its inputs, an inverter or a smaller cell of the same function
    library = {}
    for cell in cells.values():
        if cell.kind != "logic" or len(cell.outputs) != 1 or not cell.name.endswith("_ASAP7_75t_R"):
            continue
        if re.search(r"xp|x\d+p|^(TIE|BUF|HB|INV|FA|HA)", cell.name) or not 2 <= len(cell.inputs) <= 5:
            continue
        function = next(iter(cell.outputs.values()))
        size = len(cell.inputs)
        variables = truth_variables(size)
        for order in itertools.permutations(range(size)):
            table = function({p: variables[order[j]] for j, p in enumerate(cell.inputs)}) & ((1 << (1 << size)) - 1)
            key = (size, table)
            if key not in library or library[key][0].area > cell.area:
                library[key] = (cell, order)

    def reduced(function, pin_names, inputs, cell_name, out_pin):
        # one variable for each distinct net, so that a net on two pins of the gate counts once
        free = []
        for p in pin_names:
            if inputs.get(p) not in constants.values() and inputs[p] not in free:
                free.append(inputs[p])
        size = len(free)
        variables = truth_variables(size)
        full = (1 << (1 << size)) - 1
        values = {p: (0 if inputs.get(p, "1'b0") == "1'b0" else full) for p in pin_names}
        values.update({p: variables[free.index(inputs[p])] for p in pin_names if inputs.get(p) in free})
        table = function(values) & full
        if table in (0, full):
            return constants[0 if table == 0 else MASK]
        for i, net in enumerate(free):
            if table == variables[i]:
                return net
            if table == ~variables[i] & full:
                return inverter(net)
        match = library.get((size, table))
        if match:
            cell, order = match
            out = fresh_net()
            pins = {p: free[order[j]] for j, p in enumerate(cell.inputs)}
            pins[next(iter(cell.outputs))] = out
            new_cell(cell.name, pins, "reduced")
            return out
        out = fresh_net()
        pins = {out_pin: out}
        for p in pin_names:
            if inputs.get(p) in constants.values():
                tie = fresh_net()
                new_cell("TIEHIx1_ASAP7_75t_R" if inputs[p] == "1'b1" else "TIELOx1_ASAP7_75t_R",
                         {"H" if inputs[p] == "1'b1" else "L": tie}, "tie")
                pins[p] = tie
            else:
                pins[p] = inputs[p]
        new_cell(cell_name, pins)
        return out

    # an end that the late input reaches: that input chooses between the end's two cofactor cones, so that it
    # passes one gate alone
    late_inverters = {}
    split_ends = [0]

    def depends_late(net):
        return net != new.resolve(arguments.late) and contexts[0][0].value(net) != contexts[1][0].value(net)

    # cells from the late input to a net in the new netlist, counted from the last split
    late_depths = {}

    def late_depth(net):
        net = new.resolve(net)
        if net in late_depths:
            return late_depths[net]
        late_depths[net] = 0
        if net == new.resolve(arguments.late):
            return 0
        if net not in new_model.driver or not depends_late(net):
            return 0
        name, _ = new_model.driver[net]
        cell_name, pins = new.instances[name]
        if cells[cell_name].kind != "logic":
            return 0
        if len(new_model.loads.get(net, [])) >= SPLIT_FANOUT:
            late_depths[net] = 1
        else:
            late_depths[net] = 1 + max(late_depth(pins[p]) for p in cells[cell_name].inputs if p in pins)
        return late_depths[net]

    # an end that the late input still reaches through more than this many cells is split itself
    def realize_end(net, target, group):
        net = new.resolve(net)
        if arguments.late and depends_late(net) and late_depth(net) > SPLIT_DEPTH and (None, net) not in realized:
            realized[(None, net)] = choice(net, target, group)
        return realize(net, target)

    def choice(net, target, group):
        split_ends[0] += 1
        late = realize(new.resolve(arguments.late), target)
        high = realize(net, target, 1)
        low = realize(net, target, 0)
        if high == low:
            return high
        if low in constants.values() or high in constants.values():
            out = fresh_net()
            if low == "1'b0":
                new_cell("AND2x2_ASAP7_75t_R", {"A": late, "B": high, "Y": out}, "choice")
            elif high == "1'b1":
                new_cell("OR2x2_ASAP7_75t_R", {"A": late, "B": low, "Y": out}, "choice")
            elif high == "1'b0":
                new_cell("AND2x2_ASAP7_75t_R", {"A": inverter(late), "B": low, "Y": out}, "choice")
            else:
                new_cell("OR2x2_ASAP7_75t_R", {"A": inverter(late), "B": high, "Y": out}, "choice")
            return out
        if group not in late_inverters:
            late_inverters[group] = inverter(late)
        out = fresh_net()
        new_cell("AO22x1_ASAP7_75t_R", {"A1": late, "A2": high, "B1": late_inverters[group], "B2": low, "Y": out},
                 "choice")
        return out

    rewired = []
    for instance, pin, net in ends:
        target = places.get(instance)
        group = instance.split(".stored")[0]
        rewired.append({"instance": instance, "pin": pin, "net": realize_end(net, target, group)})
    unit_places = defaultdict(list)
    for register, old_name in old_registers.items():
        if old_name in places:
            unit_places[register.rsplit(".", 1)[0]].append(places[old_name])
    for entry in added:
        if entry.get("register"):
            points = unit_places[entry["name"].rsplit(".", 1)[0]]
            entry["target"] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))

    # clock and scan of the new registers: the scan enable and chain place of the nearest scanned register of the
    # same unit on the same clock root, and a clock buffer of their own beside them, of the same cell as that
    # register's leaf driver and fed from the same net. With all 14 of the decoder's on one leaf of the combiner,
    # the combiner's SRAM writes missed setup by 15 ps in flat timing; with two on each of nine leaves, paths from
    # the decoder's registers came 10 ps later and missed by 3.5 ps
    roots = {}

    def clock_root(model, netlist, net):
        net = netlist.resolve(net)
        path = []
        while net in model.driver and net not in roots:
            path.append(net)
            name, pin = model.driver[net]
            cell = cells[netlist.instances[name][0]]
            if cell.kind != "logic" or len(cell.inputs) != 1:
                root = name
                break
            net = netlist.resolve(netlist.instances[name][1][cell.inputs[0]])
        else:
            root = roots.get(net, net)
        if model is old_model:
            for item in path:
                roots[item] = root
        return root

    def scan_successor(net):
        # the SI pin that a register's output reaches, through buffers on the scan path
        frontier = [net]
        for _ in range(12):
            following = []
            for net in frontier:
                for name, pin in old_model.loads.get(net, []):
                    if pin == "SI":
                        return net, name
                    cell_name, pins = routed.instances[name]
                    if cell_name.startswith(("BUF", "HB")):
                        following.append(routed.resolve(pins["Y"]))
            frontier = following
        return None

    scanned = [n for n, (c, pins) in routed.instances.items() if cells[c].kind == "register" and "SI" in pins]
    # the leaf drivers of each clock root, as (input net, cell, place), among which a new clock buffer takes its feed
    leaf_drivers = defaultdict(set)
    for name in scanned:
        clock = routed.instances[name][1]["CLK"]
        driver = old_model.driver.get(routed.resolve(clock))
        if driver and routed.instances[driver[0]][0].startswith("BUF") and driver[0] in places:
            driver_cell, driver_pins = routed.instances[driver[0]]
            leaf_drivers[clock_root(old_model, routed, clock)].add(
                (routed.resolve(driver_pins["A"]), driver_cell, places[driver[0]]))
    behind = defaultdict(list)
    leaf_loads = defaultdict(list)
    for entry in added:
        if not entry.get("register"):
            continue
        new_clock = new.instances[entry["name"]][1]["CLK"]
        root = clock_root(new_model, new, new_clock)
        unit = entry["name"].rsplit(".", 1)[0] + "."
        neighbours = sorted((n for n in scanned if clock_root(old_model, routed, routed.instances[n][1]["CLK"]) == root),
                         key=lambda n: (not n.startswith(unit), distance(places.get(n), entry["target"])))
        for neighbour in neighbours:
            pins = routed.instances[neighbour][1]
            qn = [v for k, v in pins.items() if k in cells[routed.instances[neighbour][0]].outputs][0]
            successor = scan_successor(routed.resolve(qn))
            if successor:
                break
        else:
            sys.exit(f"no scanned register on the clock of {entry['name']}")
        leaf = routed.resolve(pins["CLK"])
        driver = old_model.driver.get(leaf)
        if driver and routed.instances[driver[0]][0].startswith("BUF"):
            leaf_cell, leaf_pins = routed.instances[driver[0]]
            leaf_loads[(routed.resolve(leaf_pins["A"]), leaf_cell, root)].append(entry)
        else:
            entry["pins"]["CLK"] = leaf
        entry["target"] = places[neighbour]
        entry["pins"]["SE"] = routed.resolve(pins["SE"])
        behind[(successor, neighbour)].append(entry)
    for ((si_net, next_register), neighbour), entries in behind.items():
        net = si_net
        for entry in entries:
            entry["pins"]["SI"] = net
            net = entry["pins"]["QN"]
        rewired.append({"instance": next_register, "pin": "SI", "net": net})
        print(f"{len(entries)} new registers join the scan chain behind {neighbour}, ahead of {next_register}")
    for (parent, leaf_cell, root), entries in leaf_loads.items():
        out = fresh_net()
        buffer = new_cell(leaf_cell, {"A": parent, "Y": out}, "clock")
        buffer["clock"] = True
        buffer["target"] = (sum(e["target"][0] for e in entries) // len(entries),
                            sum(e["target"][1] for e in entries) // len(entries))
        # its place and feed are settled once the registers have theirs, below
        buffer["drives"] = [e["name"] for e in entries]
        buffer["root"] = root
        for entry in entries:
            entry["pins"]["CLK"] = out
        print(f"{len(entries)} new registers take a new clock buffer {leaf_cell}")

    for entry in added:
        if entry.get("register"):
            for pin, net in entry["new_pins"].items():
                if pin not in ("CLK",) and pin not in entry["pins"]:
                    entry["pins"][pin] = realize_end(net, entry["target"], entry["name"])
    print(f"{len(added)} cells added, {len(rewired)} pins connected again, {split_ends[0]} nets split on "
          f"{arguments.late}")


    # new cells whose cones a reduced gate no longer reads
    while True:
        read = {item["net"] for item in rewired}
        for entry in added:
            read.update(net for pin, net in entry["pins"].items() if pin in cells[entry["master"]].inputs)
        unread = [entry for entry in added if not entry.get("register") and not any(
            net in read for pin, net in entry["pins"].items() if pin in cells[entry["master"]].outputs)]
        if not unread:
            break
        for entry in unread:
            added.remove(entry)
            for pin, net in entry["pins"].items():
                if pin in cells[entry["master"]].outputs:
                    new_nets.remove(net)
        print(f"{len(unread)} new cells that nothing reads are left out")

    # loads of the routed netlist after the rewiring, to find the cells left without any
    loads = defaultdict(int)
    for name, (cell_name, pins) in routed.instances.items():
        for pin, net in pins.items():
            if pin in cells[cell_name].inputs or pin.split("[")[0] in cells[cell_name].inputs:
                loads[routed.resolve(net)] += 1
    for port in routed.outputs:
        loads[routed.resolve(port)] += 1
    for item in rewired:
        old_net = routed.resolve(routed.instances[item["instance"]][1][item["pin"]])
        loads[old_net] -= 1
        loads[item["net"]] += 1
    for entry in added:
        for pin, net in entry["pins"].items():
            if pin in cells[entry["master"]].inputs:
                loads[net] += 1
    removed = []
    queue = [n for n, (c, _) in routed.instances.items() if cells[c].kind == "logic"]
    removed_set = set()
    while queue:
        name = queue.pop()
        if name in removed_set:
            continue
        cell_name, pins = routed.instances[name]
        outputs = [routed.resolve(net) for pin, net in pins.items() if pin in cells[cell_name].outputs]
        if not outputs or any(loads[net] > 0 for net in outputs):
            continue
        removed_set.add(name)
        removed.append(name)
        for pin, net in pins.items():
            if pin in cells[cell_name].inputs:
                net = routed.resolve(net)
                loads[net] -= 1
                if loads[net] == 0 and net in old_model.driver:
                    queue.append(old_model.driver[net][0])
    print(f"{len(removed)} cells without loads removed")

    # places: each new cell starts at the median of the ends that it feeds, so that a cone gathers beside its
    # registers and only the wires from its leaves are long. At the mean of the cells on its nets, cones
    # between the decoder and the queue zigzagged over 120 um, with seven buffers on one path
    drivers = {}
    for entry in added:
        for pin, net in entry["pins"].items():
            if pin in cells[entry["master"]].outputs:
                drivers[net] = entry
    reached = defaultdict(list)

    def mark(net, place, seen):
        entry = drivers.get(net)
        if entry is None or entry["name"] in seen:
            return
        seen.add(entry["name"])
        reached[entry["name"]].append(place)
        if entry.get("register"):
            return
        for pin, input_net in entry["pins"].items():
            if pin in cells[entry["master"]].inputs:
                mark(input_net, place, seen)

    for item in rewired:
        if item["pin"] != "SI":
            mark(item["net"], places[item["instance"]], set())
    for entry in added:
        if entry.get("register"):
            reached[entry["name"]].append(entry["target"])
            for pin, net in entry["pins"].items():
                if pin in ("D",):
                    mark(net, entry["target"], {entry["name"]})
    positions = {}
    for name, points in reached.items():
        xs = sorted(p[0] for p in points)
        ys = sorted(p[1] for p in points)
        positions[name] = (xs[len(xs) // 2], ys[len(ys) // 2])
    # a new clock buffer stands at the centre of its registers, and is fed from the input net of the standing leaf
    # driver of the same root that is nearest to it. At the scan neighbour's place, 55 um from the registers that
    # had moved to their ends, its 14 loads saw 71 ps of slew at TT
    for entry in added:
        if entry.get("clock"):
            points = [positions[name] for name in entry["drives"]]
            centre = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
            candidates = leaf_drivers.get(entry["root"])
            if not candidates:
                sys.exit(f"no standing leaf driver on the clock root {entry['root']}")
            parent, _, feed = min(candidates, key=lambda c: (distance(c[2], centre), c[0]))
            entry["pins"]["A"] = parent
            positions[entry["name"]] = centre
            spread = max(distance(p, centre) for p in points)
            print(f"clock buffer {entry['name']} at ({centre[0]}, {centre[1]}), registers within {spread / 1000:.1f} um, "
                  f"fed from {parent} whose leaf driver stands {distance(feed, centre) / 1000:.1f} um away")
    for entry in added:
        entry["place"] = positions.get(entry["name"]) or entry.get("target")
        if entry["place"] is None:
            sys.exit(f"no place for {entry['name']}")
        for key in ("target", "new_pins", "drives", "root"):
            entry.pop(key, None)

    patch = {"cells": added, "nets": new_nets, "rewired": rewired, "removed": removed,
             "ends": [f"{i}/{p}" for i, p, _ in ends]}
    with open(arguments.patch, "w") as file:
        json.dump(patch, file, indent=1)

    # what the frozen check must pass over, for the sign-off configuration to include
    with open(arguments.patch + ".frozen.toml", "w") as file:
        file.write("# written by eco/eco_patch.py from the patch\n[frozen]\nexcept = [\n")
        for name in removed + [e["name"] for e in added if e.get("register") or e.get("clock")]:
            file.write(f'  "{name}",\n')
            if "[" in name:
                escaped = name.replace("[", "\\\\[").replace("]", "\\\\]")
                file.write(f'  "{escaped}",\n')
        file.write("]\n")

    # the same as Tcl lists, one item a line, for the layout session
    def braced(text):
        if any(c in str(text) for c in "{}\\ "):
            sys.exit(f"name {text} does not fit a Tcl list")
        return "{" + str(text) + "}"

    with open(arguments.patch + ".tcl.txt", "w") as file:
        for net in new_nets:
            file.write(f"net {braced(net)}\n")
        for entry in added:
            pins = " ".join(f"{braced(p)} {braced(n)}" for p, n in entry["pins"].items())
            file.write(f"cell {braced(entry['name'])} {entry['master']} {entry['place'][0]} {entry['place'][1]} {{{pins}}}\n")
        for item in rewired:
            file.write(f"rewire {braced(item['instance'])} {item['pin']} {braced(item['net'])}\n")
        for name in removed:
            file.write(f"remove {braced(name)}\n")


def truth_variables(size):
    rows = 1 << size
    return [sum(1 << row for row in range(rows) if row >> i & 1) for i in range(size)]


def distance(a, b):
    if b is None:
        return 0
    if a is None:
        return 1 << 40
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


if __name__ == "__main__":
    main()
