import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copies of layout and netlist files with one thing broken, for the "
                                             "checks' own failure runs")
parser.add_argument("kind", choices=["slvt", "channel", "m6_wires", "top_m5_wire", "netlist_cells", "latency",
                                     "sources", "sensor_setup", "outline", "sensor_wire", "scan_break", "slice_clock",
                                     "port_register_clock", "ir_report", "flat_hold"])
parser.add_argument("source")
parser.add_argument("copy")
arguments = parser.parse_args()
text = open(arguments.source).read()


def delay_clock(text, match, group, module):
    """the clock net of a match group behind six delay cells added to the module"""
    previous = match.group(group).strip()
    cells = []
    for stage in range(6):
        name = f"damage_clock_{stage}"
        cells.append(f" wire {name};\n HB4xp67_ASAP7_75t_R {name}_cell (.A({previous}), .Y({name}));")
        previous = name
    text = text[:match.start(group)] + previous + text[match.end(group):]
    end = text.index("endmodule", text.index(f"module {module}"))
    return text[:end] + "\n".join(cells) + "\n" + text[end:]


def units(text):
    return float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def append_net(text, lines):
    """adds nets to the NETS section of a DEF, or a NETS section when it has none"""
    match = re.search(r"^NETS (\d+) ;", text, re.M)
    if match:
        text = text[:match.start()] + f"NETS {int(match.group(1)) + len(lines)} ;\n" + "\n".join(lines) + \
            text[match.end():]
        return text
    return text.replace("END DESIGN", f"NETS {len(lines)} ;\n" + "\n".join(lines) + "\nEND NETS\n\nEND DESIGN")


if arguments.kind == "slvt":
    # two cells in five from their Vt to SLVT
    count = [0]

    def swap(match):
        count[0] += 1
        return match.group(1) + ("_SL" if count[0] % 5 < 2 else match.group(2))
    text = re.sub(r"(- \S+ \S+_ASAP7_75t)(_[RL])\b", swap, text)
elif arguments.kind == "channel":
    # the east slices 5 um further east
    shift = int(5 * units(text))

    def move(match):
        return f"{match.group(1)}( {int(match.group(2)) + shift} {match.group(3)} )"
    text = re.sub(r"(- u_slice[23] gsr_slice \+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)", move, text)
elif arguments.kind == "m6_wires":
    # an M6 wire across the slice on every track
    scale = units(text)
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    track = re.search(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER M6", text)
    start, count, step = (int(value) for value in track.groups())
    lines = []
    for index in range(count):
        y = start + index * step
        lines.append(f"- damage_m6_{index} + ROUTED M6 ( {die[0] + int(0.1 * scale)} {y} ) "
                     f"( {die[2] - int(0.1 * scale)} * ) ;")
    text = append_net(text, lines)
elif arguments.kind == "top_m5_wire":
    # one M5 wire of the top across the middle of u_slice0
    match = re.search(r"- u_slice0 gsr_slice \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    x, y = int(match.group(1)), int(match.group(2))
    scale = units(text)
    text = append_net(text, [f"- damage_m5 + ROUTED M5 ( {x + int(100 * scale)} {y + int(20 * scale)} ) "
                             f"( * {y + int(60 * scale)} ) ;"])
elif arguments.kind == "netlist_cells":
    # every standard cell doubled
    out = []
    for line in text.split("\n"):
        out.append(line)
        match = re.match(r"(\s*[A-Za-z_]\w*_ASAP7_75t_\w+\s+)(\\\S+|\S+)(\s*\(.*)$", line)
        if match:
            out.append(match.group(1) + match.group(2).rstrip() + "_damage " + match.group(3))
    text = "\n".join(out)
elif arguments.kind == "latency":
    # six more registers in front of every rasterizer data register
    added = []

    def delay(match):
        net = match.group(2).strip()
        previous = net
        base = "damage_" + re.sub(r"\W", "_", match.group(0)[:60]) + str(len(added))
        for stage in range(6):
            name = f"{base}_{stage}"
            added.append(f" DFFHQNx1_ASAP7_75t_R {name}_reg (.CLK(clk), .D({previous}), .QN({name}));")
            previous = name
        return match.group(1) + previous + match.group(3)
    text = re.sub(r"(\\u_merger\.u_output\.rast_data\[\d+\]\$_DFF_P_\s*\([^;]*?\.D\()([^)]*)(\))", delay, text)
    if not added:
        sys.exit("no rasterizer data register found")
    wires = [f" wire {line.split('.QN(')[1].split(')')[0]};" for line in added]
    text = text.replace("endmodule", "\n".join(wires + added) + "\nendmodule", 1)
elif arguments.kind == "sources":
    # the VSS feed from one bump at the die's corner alone
    text = re.sub(r"(sources\.VSS = \[\[[^\]]*\])[^\n]*", r"\1]", text)
elif arguments.kind == "sensor_setup":
    # the sensor's setup time from 150 to 950 ps
    text, count = re.subn(r'(timing_type : setup_rising;\s*rise_constraint \(scalar\) \{\s*values \(")0\.150',
                          r"\g<1>0.950", text)
    if not count:
        sys.exit("no setup constraint found")

elif arguments.kind == "outline":
    # the die a quarter wider
    def widen(match):
        return f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {int(int(match.group(3)) * 1.25)} {match.group(4)} )"
    text = re.sub(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", widen, text, count=1)
elif arguments.kind == "sensor_wire":
    # one M3 signal wire across the middle of the sensor
    match = re.search(r"- u_sensor thermal_sensor \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
    x, y = int(match.group(1)), int(match.group(2))
    scale = units(text)
    text = append_net(text, [f"- damage_m3 + ROUTED M3 ( {x + int(10 * scale)} {y - int(1 * scale)} ) "
                             f"( * {y + int(25 * scale)} ) ;"])
elif arguments.kind == "scan_break":
    # the scan input of the hundredth scan flop tied low
    flops = list(re.finditer(r"SDFHx\d_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.SI\(([^)]*)\)", text))
    if len(flops) < 100:
        sys.exit("fewer than 100 scan flops found")
    match = flops[99]
    text = text[:match.start(1)] + "1'b0" + text[match.end(1):]
elif arguments.kind == "slice_clock":
    # the clock pin of u_slice2 behind six delay cells
    start = text.index("gsr_slice u_slice2 (")
    end = text.index(";", start)
    match = re.compile(r"\.clk\(([^)]*)\)").search(text, start, end)
    if not match:
        sys.exit("no clock connection of u_slice2 found")
    text = delay_clock(text, match, 1, "gsr_top")
elif arguments.kind == "port_register_clock":
    # the clock pin of one output register of the slice behind six delay cells
    match = re.compile(r"\\u_output\.out_data\[0\]\S*\s+\(([^;]*?)\.CLK\(([^)]*)\)", re.S).search(text)
    if not match:
        sys.exit("no clock connection of the slice's out_data[0] register found")
    text = delay_clock(text, match, 2, "gsr_slice")
elif arguments.kind == "ir_report":
    # the report's VDD drop four times as high
    def raise_drop(match):
        return f"{match.group(1)}{4 * float(match.group(2)):.5f} %"
    text = re.sub(r'("name": "drop/VDD",\s*"status": "\w+",\s*"text": ")([0-9.]+) %', raise_drop, text, count=1)
elif arguments.kind == "flat_hold":
    # the hold slack of the first session at the fast corner 1 ps below 0
    lines = text.split("\n")
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 8 and fields[1] == "ff":
            mode, corner, wns, tns, failing, hold, hold_tns, hold_failing = fields
            hold = -abs(float(hold)) - 1.0
            lines[index] = f"{mode:<6} {corner:<6} {float(wns):9.1f} {float(tns):10.1f} {int(failing):6d} {hold:9.1f} " \
                f"{min(float(hold_tns), hold):10.1f} {max(int(hold_failing), 1):6d}"
            break
    else:
        sys.exit("no line of the whole design at the fast corner found")
    text = "\n".join(lines)

if text == open(arguments.source).read():
    sys.exit(f"{arguments.kind}: the copy of {arguments.source} would be unchanged")
open(arguments.copy, "w").write(text)
print(f"{arguments.copy}: {arguments.kind}")
