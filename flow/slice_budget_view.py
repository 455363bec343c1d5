#!/usr/bin/env python3
import argparse
import bisect
import re
import sys


class ViewError(Exception):
    pass


# liberty reading and writing

class Group:
    def __init__(self, name, args):
        self.name = name
        self.args = args
        self.items = []

    def groups(self, name):
        return [item for item in self.items if isinstance(item, Group) and item.name == name]

    def simple(self, name):
        for item in self.items:
            if isinstance(item, Simple) and item.name == name:
                return item.value.strip('"')
        return None

    def complex(self, name):
        for item in self.items:
            if isinstance(item, Complex) and item.name == name:
                return item
        return None


class Simple:
    def __init__(self, name, value):
        self.name = name
        self.value = value


class Complex:
    def __init__(self, name, args):
        self.name = name
        self.args = args


TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f'line {line} of the model cannot be read')
        word = match.group()
        position = match.end()
        if word.isspace() or word.startswith('/*') or word == '\\\n':
            line += word.count('\n')
            continue
        found.append((word, line))
        line += word.count('\n')
    return found


def parse_liberty(text):
    words = tokens(text)
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(words):
            raise ViewError('the model ends inside a group')
        word, line = words[index]
        if expected is not None and word != expected:
            raise ViewError(f'line {line} of the model: expected "{expected}", found "{word}"')
        index += 1
        return word

    def statement():
        name = take()
        word = take()
        if word == ':':
            value = take()
            while words[index][0] != ';':
                value += ' ' + take()
            take(';')
            return Simple(name, value)
        if word != '(':
            raise ViewError(f'line {words[index - 1][1]} of the model: unexpected "{word}"')
        args = []
        while words[index][0] != ')':
            if words[index][0] == ',':
                take()
                continue
            args.append(take())
        take(')')
        if index < len(words) and words[index][0] == '{':
            take('{')
            group = Group(name, args)
            while words[index][0] != '}':
                group.items.append(statement())
            take('}')
            return group
        if index < len(words) and words[index][0] == ';':
            take(';')
        return Complex(name, args)

    library = statement()
    if index != len(words) or not isinstance(library, Group) or library.name != 'library':
        raise ViewError('the model is not one library group')
    return library


def write_liberty(item, out, depth=0):
    pad = '  ' * depth
    if isinstance(item, Simple):
        out.append(f'{pad}{item.name} : {item.value};')
    elif isinstance(item, Complex):
        if item.name in ('values', 'index_1', 'index_2', 'index_3') and len(item.args) > 1:
            rows = ', \\\n'.join(f'{pad}  {arg}' for arg in item.args)
            out.append(f'{pad}{item.name} ( \\\n{rows});')
        else:
            out.append(f'{pad}{item.name} ({", ".join(item.args)});')
    else:
        out.append(f'{pad}{item.name} ({", ".join(item.args)}) {{')
        for child in item.items:
            write_liberty(child, out, depth + 1)
        out.append(f'{pad}}}')


def numbers(args):
    return [[float(value) for value in arg.strip('"').split(',')] for arg in args]


def quoted(rows):
    return ['"' + ', '.join(f'{value:.3f}' for value in row) + '"' for row in rows]


# tables

class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0]) if group.args else None
        if group.args and group.args[0] != 'scalar' and template is None:
            raise ViewError(f'table template {group.args[0]} is not defined')
        self.group = group
        self.variables = []
        self.indices = []
        for number in (1, 2):
            variable = template.simple(f'variable_{number}') if template else None
            own = group.complex(f'index_{number}')
            index = own or (template.complex(f'index_{number}') if template else None)
            if variable is None:
                break
            if index is None:
                raise ViewError(f'table {group.name} has no index_{number}')
            self.variables.append(variable)
            self.indices.append(numbers(index.args)[0])
        self.values = numbers(group.complex('values').args)
        rows = len(self.indices[0]) if self.indices else 1
        columns = len(self.indices[1]) if len(self.indices) > 1 else None
        if len(self.values) != rows and not (len(self.indices) == 1 and len(self.values) == 1):
            raise ViewError(f'table {group.name} has {len(self.values)} rows for {rows} index points')
        if len(self.indices) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]
        if columns is not None and any(len(row) != columns for row in self.values):
            raise ViewError(f'table {group.name} has rows of the wrong length')

    def axis(self, variable):
        if variable not in self.variables:
            raise ViewError(f'table {self.group.name} has no axis {variable}')
        return self.variables.index(variable)

    def at(self, point):
        # bilinear, extrapolating beyond the table's edges as the timer does
        def bracket(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            upper = min(max(bisect.bisect_left(index, value), 1), len(index) - 1)
            lower = upper - 1
            return lower, upper, (value - index[lower]) / (index[upper] - index[lower])

        rows = bracket(self.indices[0], point[0])
        columns = bracket(self.indices[1], point[1]) if len(self.indices) > 1 else (0, 0, 0.0)

        def value(row, column):
            return self.values[row][column if len(self.indices) > 1 else 0]

        low = value(rows[0], columns[0]) + (value(rows[0], columns[1]) - value(rows[0], columns[0])) * columns[2]
        high = value(rows[1], columns[0]) + (value(rows[1], columns[1]) - value(rows[1], columns[0])) * columns[2]
        return low + (high - low) * rows[2]

    def points(self, indices=None):
        indices = indices or self.indices
        if len(indices) == 1:
            return [[(value,) for value in indices[0]]]
        return [[(first, second) for second in indices[1]] for first in indices[0]]

    def with_point(self, axis, value):
        # the table's own index with one point added, so that a bend in the values falls on the grid
        indices = [list(index) for index in self.indices]
        if all(abs(value - point) > 1e-6 for point in indices[axis]):
            indices[axis] = sorted(indices[axis] + [value])
        return indices

    def store(self, rows, indices=None):
        if len(self.indices) == 1:
            rows = [[row[0] for row in rows]]
        if indices is not None and indices != self.indices:
            self.group.items = [item for item in self.group.items
                                if not (isinstance(item, Complex) and item.name in ('index_1', 'index_2'))]
            position = self.group.items.index(self.group.complex('values'))
            for number, index in enumerate(indices, 1):
                self.group.items.insert(position + number - 1, Complex(f'index_{number}', quoted([index])))
        self.group.complex('values').args = quoted(rows)


# constraints

def tcl_words(line, number):
    words = []
    position = 0
    while position < len(line):
        if line[position].isspace():
            position += 1
            continue
        start = position
        if line.startswith('{*}', position):
            position += 3
        if position < len(line) and line[position] in '{[':
            opening = line[position]
            closing = '}' if opening == '{' else ']'
            depth = 0
            while position < len(line):
                if line[position] == opening:
                    depth += 1
                elif line[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                raise ViewError(f'constraints line {number}: unbalanced {opening}')
            position += 1
        else:
            while position < len(line) and not line[position].isspace():
                position += 1
        words.append(line[start:position])
    return words


def unbrace(word):
    return word[1:-1] if word.startswith('{') and word.endswith('}') else word


class Constraints:
    def __init__(self, path, ports):
        self.ports = ports
        self.clock = None
        self.period = None
        self.uncertainty = {}
        self.load = {}
        self.variables = {}
        self.delays = {}
        with open(path) as file:
            text = file.read().replace('\\\n', ' ')
        for number, line in enumerate(text.split('\n'), 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            words = tcl_words(line, number)
            handler = getattr(self, 'command_' + words[0], None)
            if handler is None:
                raise ViewError(f'constraints line {number}: cannot read "{line}"')
            handler(words[1:], number, line)
        if self.clock is None or self.period is None:
            raise ViewError('the constraints create no clock with a period')
        for side in ('setup', 'hold'):
            if side not in self.uncertainty:
                raise ViewError(f'the constraints give no {side} uncertainty')

    def fail(self, number, line):
        raise ViewError(f'constraints line {number}: cannot read "{line}"')

    def options(self, words, number, line, flags, values):
        found = {}
        rest = []
        index = 0
        while index < len(words):
            word = words[index]
            if word.startswith('{*}$'):
                name = word[4:]
                if self.variables.get(name, (None,))[0] != 'reference':
                    self.fail(number, line)
                found['-reference'] = self.variables[name][1]
            elif word in flags:
                found[word] = True
            elif word in values:
                if index + 1 >= len(words):
                    self.fail(number, line)
                found[word] = words[index + 1]
                index += 1
            elif word.startswith('-'):
                self.fail(number, line)
            else:
                rest.append(word)
            index += 1
        return found, rest

    def port_set(self, word, number, line):
        if word.startswith('$'):
            value = self.variables.get(word[1:])
            if value is None or value[0] != 'ports':
                self.fail(number, line)
            return value[1]
        if not (word.startswith('[') and word.endswith(']')):
            self.fail(number, line)
        inner = tcl_words(word[1:-1], number)
        if inner == ['all_inputs']:
            return [port for port, direction in self.ports.items() if direction == 'input']
        if inner == ['all_outputs']:
            return [port for port, direction in self.ports.items() if direction == 'output']
        if inner[0] != 'get_ports' or len(inner) != 2:
            self.fail(number, line)
        matched = []
        for pattern in unbrace(inner[1]).split():
            expression = re.compile(''.join('.*' if c == '*' else '.' if c == '?' else re.escape(c) for c in pattern) + '$')
            hits = [port for port in self.ports if expression.match(port)]
            if not hits:
                raise ViewError(f'constraints line {number}: port {pattern} is not in the model')
            matched += hits
        return matched

    def command_create_clock(self, words, number, line):
        found, rest = self.options(words, number, line, (), ('-name', '-period', '-waveform'))
        if '-period' not in found or len(rest) != 1:
            self.fail(number, line)
        if self.clock is not None:
            raise ViewError(f'constraints line {number}: a second clock; the view takes one')
        ports = self.port_set(rest[0], number, line)
        self.clock = found.get('-name', ports[0])
        self.clock_port = ports[0]
        self.period = float(found['-period'])

    def command_set_clock_uncertainty(self, words, number, line):
        found, rest = self.options(words, number, line, ('-setup', '-hold'), ())
        if len(rest) != 2 or not (found.get('-setup') or found.get('-hold')):
            self.fail(number, line)
        for side in ('setup', 'hold'):
            if found.get('-' + side):
                self.uncertainty[side] = float(rest[0])

    def command_set_load(self, words, number, line):
        found, rest = self.options(words, number, line, ('-pin_load', '-wire_load'), ())
        if len(rest) != 2:
            self.fail(number, line)
        for port in self.port_set(rest[1], number, line):
            self.load[port] = float(rest[0])

    def command_set(self, words, number, line):
        if len(words) != 2:
            self.fail(number, line)
        name, value = words
        if value.startswith('[at_mean_arrival '):
            clock = tcl_words(value[1:-1], number)
            if len(clock) != 2:
                self.fail(number, line)
            self.variables[name] = ('reference', clock[1])
        else:
            self.variables[name] = ('ports', self.port_set(value, number, line))

    def delay(self, direction, words, number, line):
        found, rest = self.options(words, number, line, ('-add_delay', '-rise', '-fall'), ('-max', '-min', '-clock'))
        if len(rest) != 1 or ('-max' in found) == ('-min' in found) or '-rise' in found or '-fall' in found:
            self.fail(number, line)
        if found.get('-reference') != self.clock or '-clock' in found:
            raise ViewError(f'constraints line {number}: a budget must count from the mean arrival of {self.clock}')
        side = 'max' if '-max' in found else 'min'
        value = float(found['-' + side])
        for port in self.port_set(rest[0], number, line):
            if self.ports[port] != direction:
                raise ViewError(f'constraints line {number}: {port} is not an {direction} of the model')
            key = (port, side)
            if '-add_delay' in found and key in self.delays:
                value = max(value, self.delays[key]) if side == 'max' else min(value, self.delays[key])
            self.delays[key] = value

    def command_set_input_delay(self, words, number, line):
        self.delay('input', words, number, line)

    def command_set_output_delay(self, words, number, line):
        self.delay('output', words, number, line)

    def command_set_case_analysis(self, words, number, line):
        if len(words) != 2:
            self.fail(number, line)
        self.port_set(words[1], number, line)

    def command_set_timing_derate(self, words, number, line):
        pass

    def command_set_driving_cell(self, words, number, line):
        pass

    def command_source(self, words, number, line):
        if len(words) != 1:
            self.fail(number, line)

    def budgets(self):
        found = {}
        for (port, side), value in self.delays.items():
            found.setdefault(port, {})[side] = value
        for port, sides in found.items():
            if len(sides) != 2:
                raise ViewError(f'{port} has a {next(iter(sides))} delay and no other')
        return found


# the view

def model_ports(cell):
    ports = {}
    pins = {}
    for pin in cell.groups('pin'):
        ports[pin.args[0].strip('"')] = pin.simple('direction')
        pins[pin.args[0].strip('"')] = pin
    for bus in cell.groups('bus'):
        for pin in bus.groups('pin'):
            name = pin.args[0].strip('"')
            direction = pin.simple('direction') or bus.simple('direction')
            ports[name] = direction
            pins[name] = pin
    return ports, pins


def clock_shift(clock_pin, templates):
    # the shape of the slice's clock latency against the clock's transition, relative to an ideal edge,
    # at which the mean arrival was measured
    tables = []
    for timing in clock_pin.groups('timing'):
        if timing.simple('timing_type') in ('min_clock_tree_path', 'max_clock_tree_path'):
            tables += [Table(group, templates) for group in timing.groups('cell_rise')]
    if len(tables) != 2:
        raise ViewError('the clock pin has no minimum and maximum clock tree path')

    def shift(transition):
        return sum(table.at((transition,)) - table.at((0.0,)) for table in tables) / 2

    return shift


def budget_view(model_text, constraints_path, arrival_text, library_name):
    library = parse_liberty(model_text)
    if library.simple('time_unit') != '1ps':
        raise ViewError('the model is not in ps, the unit of the constraints')
    unit = library.complex('capacitive_load_unit')
    if unit is None or [arg.strip('"') for arg in unit.args] not in (['1', 'fF'], ['1', 'ff']):
        raise ViewError('the model is not in fF, the unit of the constraints')
    templates = {group.args[0]: group for group in library.groups('lu_table_template')}
    cells = library.groups('cell')
    if len(cells) != 1:
        raise ViewError('the model holds more than one cell')
    cell = cells[0]
    ports, pins = model_ports(cell)

    constraints = Constraints(constraints_path, ports)
    budgets = constraints.budgets()
    words = arrival_text.split()
    if len(words) != 2 or words[0] != constraints.clock:
        raise ViewError(f'the arrival file does not give the mean arrival of {constraints.clock}')
    mean = float(words[1])
    period = constraints.period
    setup = constraints.uncertainty['setup']
    hold = constraints.uncertainty['hold']
    shift = clock_shift(pins[constraints.clock_port], templates)

    changed = []
    for port, budget in sorted(budgets.items()):
        pin = pins[port]
        timings = [timing for timing in pin.groups('timing') if timing.simple('related_pin') == constraints.clock_port]
        kinds = {}
        for timing in timings:
            kinds.setdefault(timing.simple('timing_type'), []).append(timing)
        if ports[port] == 'input':
            if set(kinds) != {'setup_rising', 'hold_rising'} or len(timings) != 2:
                raise ViewError(f'{port} has no single setup and hold check in the model')
            # the budget holds for an ideal edge at the pin, and a slower one costs the setup time that it
            # costs the slice's own view; hold takes no credit for it
            targets = (('setup_rising', period - setup - mean - budget['max'], -1, max),
                       ('hold_rising', mean + budget['min'] - hold, 1, None))
            for kind, base, sign, bound in targets:
                for group in kinds[kind][0].items:
                    if not isinstance(group, Group) or group.name not in ('rise_constraint', 'fall_constraint'):
                        continue
                    table = Table(group, templates)
                    clock_axis = table.axis('related_pin_transition')
                    data_axis = table.axis('constrained_pin_transition')
                    rows = []
                    for row in table.points():
                        values = []
                        for point in row:
                            value = base + sign * shift(point[clock_axis])
                            if bound is not None:
                                ideal = list(point)
                                ideal[data_axis] = 0.0
                                value += bound(0.0, table.at(point) - table.at(ideal))
                            values.append(value)
                        rows.append(values)
                    table.store(rows)
        else:
            arcs = kinds.get('rising_edge', [])
            early = [timing for timing in arcs if timing.simple('sdf_cond') is not None]
            late = [timing for timing in arcs if timing.simple('sdf_cond') is None]
            if len(early) != 1 or len(late) != 1 or len(timings) != 2:
                raise ViewError(f'{port} has no early and late clock-to-output arc in the model')
            if port not in constraints.load:
                raise ViewError(f'{port} has a budget and no load in the constraints')
            load = constraints.load[port]
            targets = ((late[0], mean + period - setup - budget['max'], max),
                       (early[0], mean + hold - budget['min'], min))
            for timing, base, bound in targets:
                for group in timing.items:
                    if not isinstance(group, Group) or group.name not in ('cell_rise', 'cell_fall'):
                        continue
                    table = Table(group, templates)
                    clock_axis = table.axis('input_net_transition')
                    load_axis = table.axis('total_output_net_capacitance')
                    indices = table.with_point(load_axis, load)
                    rows = []
                    for row in table.points(indices):
                        values = []
                        for point in row:
                            at_load = list(point)
                            at_load[load_axis] = load
                            offset = bound(0.0, table.at(point) - table.at(at_load))
                            values.append(base + shift(point[clock_axis]) + offset)
                        rows.append(values)
                    table.store(rows, indices)
        changed.append(port)

    library.args = [library_name]
    out = [f'/* budget view of {cell.args[0].strip(chr(34))}: written by flow/slice_budget_view.py from the slice\'s own',
           f'   timing model, its port budgets and a mean clock arrival of {mean:.3f} ps at its registers */']
    write_liberty(library, out)
    return '\n'.join(out) + '\n', changed


def main():
    parser = argparse.ArgumentParser(description='timing view of the slice with each budgeted port at its budget')
    parser.add_argument('--model', required=True, help="the slice's own timing model of one corner")
    parser.add_argument('--constraints', required=True, help='the slice constraints with the port budgets')
    parser.add_argument('--arrival', required=True, help='clock name and mean clock arrival (ps) at that corner')
    parser.add_argument('--library', required=True, help='library name of the view')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    try:
        with open(args.model) as file:
            model = file.read()
        with open(args.arrival) as file:
            arrival = file.read()
        text, changed = budget_view(model, args.constraints, arrival, args.library)
    except (OSError, ViewError, ValueError) as error:
        print(f'slice_budget_view: {error}', file=sys.stderr)
        return 1
    with open(args.out, 'w') as file:
        file.write(text)
    print(f'{args.out}: {len(changed)} ports at their budgets')
    return 0


if __name__ == '__main__':
    sys.exit(main())
