import re


def read_module(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    widths = {}
    directions = {}
    for kind, msb, lsb, names in re.findall(r"\b(input|output|wire|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if msb:
                widths[name] = (int(msb), int(lsb))
            if kind in ("input", "output"):
                directions[name] = kind
    instances = []
    body = text[text.index(");") + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "endmodule", "module")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            instances.append(("assign", None, {"Y": [left.strip()], "A": [right.strip()]}))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        master, name, connections = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections, re.S):
            pins[pin] = bits(expression, widths)
        instances.append((master, name.lstrip("\\"), pins))
    return widths, directions, instances


def bits(expression, widths):
    """net bits of a connection, most significant first"""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        found = []
        for part in split_top(expression[1:-1]):
            found += bits(part, widths)
        return found
    match = re.match(r"^(\\\S+|[\w$]+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        name, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    if re.match(r"^\d+'[bh]", expression):
        return ["constant"] * int(expression.split("'")[0])
    if expression in widths and "[" not in expression:
        msb, lsb = widths[expression]
        step = -1 if msb >= lsb else 1
        return [f"{expression}[{index}]" for index in range(msb, lsb + step, step)]
    return [expression.replace(" ", "")]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return [part for part in parts if part.strip()]
