#!/usr/bin/env python3
"""Copy a netlist with one fault, so that the scan and reset simulations can be seen to fail.

  netlist_fault.py cut INPUT OUTPUT                 scan input of one mid-chain flop tied low
  netlist_fault.py swap INPUT OUTPUT                scan inputs of two flops of one chain exchanged
  netlist_fault.py tie INPUT OUTPUT INSTANCE PIN    one pin of one instance tied high
"""

import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|[\w$]+)\s*\(")


def blocks(lines):
    """Yield (first line, last line, cell, name) of every instance."""
    start = None
    for number, line in enumerate(lines):
        if start is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                start, cell, name = number, match.group(1), match.group(2).strip().lstrip("\\")
        if start is not None and line.rstrip().endswith(");"):
            yield start, number, cell, name
            start = None


def pin(text, name):
    match = re.search(r"\." + name + r"\(([^()]*)\)", text)
    return match.group(1) if match else None


def set_pin(lines, first, last, name, value):
    for number in range(first, last + 1):
        changed = re.sub(r"(\." + name + r"\()[^()]*(\))", lambda match: match.group(1) + value + match.group(2),
                         lines[number])
        if changed != lines[number]:
            lines[number] = changed
            return
    sys.exit(f"no pin {name} on the instance at line {first + 1}")


# four flops in a row of one chain, joined without buffers, the first of them by name
def chain_run(lines):
    flops = {}
    for first, last, cell, name in blocks(lines):
        if cell.startswith("SDFH"):
            text = "".join(lines[first:last + 1])
            flops[name] = (first, last, pin(text, "SI"), pin(text, "QN"))
    by_scan_input = {}
    for name, (_, _, scan_input, _) in flops.items():
        by_scan_input.setdefault(scan_input, []).append(name)
    for name in sorted(flops):
        run = [name]
        while len(run) < 4:
            followers = by_scan_input.get(flops[run[-1]][3], [])
            if len(followers) != 1:
                break
            run.append(followers[0])
        if len(run) == 4:
            return [(flop, *flops[flop]) for flop in run]
    sys.exit("no run of four scan flops joined directly")


def main():
    action, source, target, *rest = sys.argv[1:]
    with open(source) as handle:
        lines = handle.readlines()

    if action == "cut":
        _, second, _, _ = chain_run(lines)
        set_pin(lines, second[1], second[2], "SI", "1'b0")
        print(f"scan input of {second[0]} tied low")
    elif action == "swap":
        first, second, third, fourth = chain_run(lines)
        set_pin(lines, second[1], second[2], "SI", third[4])
        set_pin(lines, fourth[1], fourth[2], "SI", first[4])
        print(f"scan inputs of {second[0]} and {fourth[0]} exchanged, so {second[0]} and {third[0]} leave the chain")
    elif action == "tie":
        instance, name = rest
        for first, last, _, found in blocks(lines):
            if found == instance or found.startswith(instance + "$"):
                set_pin(lines, first, last, name, "1'b1")
                print(f"pin {name} of {found} tied high")
                break
        else:
            sys.exit(f"no instance {instance}")
    else:
        sys.exit(__doc__)

    with open(target, "w") as handle:
        handle.writelines(lines)


main()
