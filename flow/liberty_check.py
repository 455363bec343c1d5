import argparse
import bisect
import re
import sys

parser = argparse.ArgumentParser(description="Holds the port arcs of a block's Liberty model to the figures of a timing session of its layout.")
parser.add_argument("--corner", nargs=2, action="append", required=True, metavar=("LIBERTY", "FIGURES"),
                    help="Liberty model of one corner and the figures of the timing session at that corner: port, arc, "
                         "clock slew, data slew or load, time")
parser.add_argument("--cell", required=True, help="name of the block")
parser.add_argument("--inputs", nargs="+", required=True, help="input ports whose setup and hold arcs the figures must hold")
parser.add_argument("--outputs", nargs="+", required=True, help="output ports whose clock-to-output arcs the figures must hold")
parser.add_argument("--derate", nargs=2, type=float, required=True, metavar=("EARLY", "LATE"),
                    help="derate of the constraints, which the chip's timer applies to the model's delay arcs")
parser.add_argument("--tolerance", nargs=2, type=float, required=True, metavar=("PS", "PERCENT"),
                    help="largest difference, in ps plus a share of the session's time")
parser.add_argument("--log", required=True, help="table of the arcs and their verdicts")
args = parser.parse_args()


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


token_pattern = re.compile(r'"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+|\s+')


def tokens(text):
    for match in token_pattern.finditer(text):
        token = match.group()
        if token.isspace() or token == "\\\n":
            continue
        yield token.strip('"') if token.startswith('"') else token


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError("the file ends inside a group")
        token = stream[position]
        if expected is not None and token != expected:
            raise ValueError(f"{expected} expected, {token} found at token {position}")
        position += 1
        return token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return group
            token = take()
            if token == ":":
                value = []
                while stream[position] != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value)
            elif token == "(":
                values = []
                while stream[position] != ")":
                    value = take()
                    if value != ",":
                        values.append(value)
                take(")")
                if stream[position] == "{":
                    take("{")
                    group.groups.append(body(Group(name, values)))
                else:
                    if stream[position] == ";":
                        take(";")
                    group.attributes[name] = values
            else:
                raise ValueError(f"unexpected {token} after {name}")

    take()
    take("(")
    names = []
    while stream[position] != ")":
        names.append(take())
    take(")")
    take("{")
    return body(Group("library", names))


def numbers(strings):
    return [float(value) for string in strings for value in string.split(",") if value.strip()]


def interpolate(axis, values, point):
    # linear between the two nearest indices, and beyond the table along its outer pair, as timers do
    if len(axis) == 1:
        return values[0]
    place = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[place], axis[place + 1]
    share = (point - low) / (high - low)
    return values[place] + share * (values[place + 1] - values[place])


def lookup(table, templates, variables):
    template = templates.get(table.names[0]) if table.names else None
    if template is None and table.names[0] != "scalar":
        raise ValueError(f"table template {table.names[0]} is not in the library")
    values = numbers(table.attributes.get("values", []))
    if not values:
        raise ValueError("the table has no values")
    if table.names[0] == "scalar":
        return values[0]
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}")
        if variable is None:
            break
        if variable not in variables:
            raise ValueError(f"the table is indexed by {variable}, which the session does not give")
        axis = numbers(table.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}", [])))
        axes.append((axis, variables[variable]))
    if len(axes) == 1:
        axis, point = axes[0]
        if len(values) != len(axis):
            raise ValueError(f"{len(values)} values for an index of {len(axis)}")
        return interpolate(axis, values, point)
    (rows, row_point), (columns, column_point) = axes
    if len(values) != len(rows) * len(columns):
        raise ValueError(f"{len(values)} values for a table of {len(rows)} by {len(columns)}")
    by_row = [interpolate(columns, values[row * len(columns):(row + 1) * len(columns)], column_point) for row in range(len(rows))]
    return interpolate(rows, by_row, row_point)


# arcs of the figures: timing type, whether the group holds early times (an sdf_cond), and its table
arcs = {
    "setup_rise": ("setup_rising", False, "rise_constraint"),
    "setup_fall": ("setup_rising", False, "fall_constraint"),
    "hold_rise": ("hold_rising", False, "rise_constraint"),
    "hold_fall": ("hold_rising", False, "fall_constraint"),
    "delay_max_rise": ("rising_edge", False, "cell_rise"),
    "delay_max_fall": ("rising_edge", False, "cell_fall"),
    "delay_min_rise": ("rising_edge", True, "cell_rise"),
    "delay_min_fall": ("rising_edge", True, "cell_fall"),
}
input_arcs = ["setup_rise", "setup_fall", "hold_rise", "hold_fall"]
output_arcs = ["delay_max_rise", "delay_max_fall", "delay_min_rise", "delay_min_fall"]


def read_model(path):
    library = parse(open(path).read())
    templates = {group.names[0]: group for group in library.children("lu_table_template")}
    cells = [group for group in library.children("cell") if group.names == [args.cell]]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells {args.cell}")
    members = [pin for bus in cells[0].children("bus") for pin in bus.children("pin")]
    pins = {group.names[0]: group for group in cells[0].children("pin") + members}
    return library.names[0], templates, pins


def read_figures(path, faults):
    lines = open(path).read().splitlines()
    heading = re.match(r"^# .*, corner (\S+)$", lines[0]) if lines else None
    if heading is None:
        raise ValueError("no heading with the corner")
    figures = {}
    for line in lines[1:]:
        fields = line.split()
        try:
            if len(fields) != 5 or fields[1] not in arcs:
                raise ValueError
            figures[(fields[0], fields[1])] = [float(value) for value in fields[2:]]
        except ValueError:
            faults.append(f"{path}: line not understood: {line}")
    return heading.group(1), figures


def model_time(pin, arc, templates, clock_slew, second):
    timing_type, early_group, table_kind = arcs[arc]
    groups = [group for group in pin.children("timing")
              if group.attributes.get("related_pin") == "clk" and group.attributes.get("timing_type") == timing_type
              and ("sdf_cond" in group.attributes) == early_group]
    if len(groups) != 1:
        raise ValueError(f"{len(groups)} {timing_type} groups related to clk{' with an sdf_cond' if early_group else ''}")
    tables = groups[0].children(table_kind)
    if len(tables) != 1:
        raise ValueError(f"{len(tables)} {table_kind} tables")
    variables = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew}
    if arc in input_arcs:
        return lookup(tables[0], templates, variables | {"constrained_pin_transition": second})

    # the timer counts the model pin's own capacitance into the load of its net, and derates the delay
    # like that of any cell
    variables["total_output_net_capacitance"] = second + float(pin.attributes["capacitance"])
    return lookup(tables[0], templates, variables) * (late if "max" in arc else early)


early, late = args.derate
allowed_ps, allowed_percent = args.tolerance
ports = [(port, input_arcs) for port in args.inputs] + [(port, output_arcs) for port in args.outputs]
faults = []
rows = []
for liberty, figures_path in args.corner:
    try:
        library, templates, pins = read_model(liberty)
    except (OSError, ValueError, IndexError) as error:
        faults.append(f"{liberty} can't be read: {error}")
        library, templates, pins = "", {}, {}
    try:
        corner, figures = read_figures(figures_path, faults)
    except (OSError, ValueError) as error:
        faults.append(f"{figures_path} can't be read: {error}")
        corner, figures = "-", {}
    if library and not library.endswith(f"_{corner}"):
        faults.append(f"{liberty} holds library {library}, and {figures_path} comes from corner {corner}")

    for port, expected in ports:
        for arc in expected:
            if (port, arc) not in figures:
                faults.append(f"{port} {arc} at {corner}: no figure from the session")
                rows.append((port, corner, arc, None, None, "no figure"))
                continue
            clock_slew, second, session = figures[(port, arc)]
            try:
                if port not in pins:
                    raise ValueError("no such pin in the model")
                value = model_time(pins[port], arc, templates, clock_slew, second)
            except (ValueError, KeyError, IndexError, ZeroDivisionError) as error:
                faults.append(f"{port} {arc} at {corner}: the model's arc can't be read: {error}")
                rows.append((port, corner, arc, None, session, "no arc"))
                continue
            allowed = allowed_ps + allowed_percent / 100 * abs(session)
            verdict = "pass" if abs(value - session) <= allowed else "miss"
            if verdict == "miss":
                faults.append(f"{port} {arc} at {corner}: model {value:.2f} ps, session {session:.2f} ps, "
                              f"{value - session:+.2f} ps against {allowed:.2f} ps")
            rows.append((port, corner, arc, value, session, verdict))

with open(args.log, "w") as log:
    log.write(f"{args.cell} models against timing sessions of its layout, times in ps, delay arcs at the derate "
              f"{early:g} early and {late:g} late, tolerance {allowed_ps:g} ps plus {allowed_percent:g}% of the session's time\n")
    log.write(f"{'port':<18} {'corner':<6} {'arc':<15} {'liberty':>9} {'session':>9} {'difference':>10} verdict\n")
    for port, corner, arc, value, session, verdict in rows:
        shown = [f"{number:.2f}" if number is not None else "-" for number in (value, session)]
        shown.append(f"{value - session:+.2f}" if None not in (value, session) else "-")
        log.write(f"{port:<18} {corner:<6} {arc:<15} {shown[0]:>9} {shown[1]:>9} {shown[2]:>10} {verdict}\n")
    for fault in faults:
        log.write(f"fault: {fault}\n")
    log.write(f"{len(rows)} arcs checked, {len(faults)} faults\n")

print(open(args.log).read(), end="")
sys.exit(1 if faults or not rows else 0)
