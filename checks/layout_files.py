import gzip
import re


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


HEADERS = {"MACRO", "PIN", "PORT", "OBS", "END", "SITE", "LAYER", "VIA", "UNITS", "PROPERTYDEFINITIONS",
           "VIARULE", "NONDEFAULTRULE", "SPACING", "BEGINEXT"}


def statements(path, blocks=False):
    """yields the tokens of each statement of a LEF or DEF file: up to a ';', or a block line without one,
    with a flag for the block lines if asked"""
    tokens = []
    with open_text(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            fresh = not tokens
            for token in re.findall(r'"[^"]*"|[^\s;]+|;', line):
                if token == ";":
                    yield (tokens, False) if blocks else tokens
                    tokens = []
                else:
                    tokens.append(token)
            if tokens and fresh and ";" not in line and tokens[0] in HEADERS:
                yield (tokens, True) if blocks else tokens
                tokens = []
    if tokens:
        yield (tokens, False) if blocks else tokens


class Lef:
    def __init__(self, paths):
        self.macros = {}
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.sites = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        stack = []
        macro = pin = layer = via = None
        shape_layer = None
        for tokens, block in statements(path, blocks=True):
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "END" and block:
                if stack:
                    kind = stack.pop()
                    if kind == "MACRO":
                        macro = None
                    elif kind == "PIN":
                        pin = None
                    elif kind == "LAYER":
                        layer = None
                    elif kind == "VIA":
                        via = None
                continue
            inside = stack[-1] if stack else None
            if block:
                stack.append(keyword)
                if "NONDEFAULTRULE" in stack[:-1] or "VIARULE" in stack[:-1]:
                    continue
                if keyword == "MACRO":
                    macro = {"name": tokens[1], "class": "", "size": (0.0, 0.0), "pins": {}, "obstructions": []}
                    self.macros[tokens[1]] = macro
                elif keyword == "PIN" and macro is not None:
                    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "shapes": []}
                    macro["pins"][tokens[1]] = pin
                elif keyword == "LAYER" and inside is None:
                    layer = {"name": tokens[1], "type": "", "width": 0.0, "spacing": 0.0, "direction": "",
                             "pitch": 0.0}
                    self.layers[tokens[1]] = layer
                    self.layer_order.append(tokens[1])
                elif keyword == "VIA" and inside is None:
                    via = {"name": tokens[1], "shapes": []}
                    self.vias[tokens[1]] = via
                elif keyword == "SITE":
                    self.site = tokens[1]
                continue
            if inside == "MACRO" and macro is not None:
                if keyword == "CLASS":
                    macro["class"] = " ".join(tokens[1:])
                elif keyword == "SIZE":
                    macro["size"] = (float(tokens[1]), float(tokens[3]))
            elif inside == "PIN" and pin is not None:
                if keyword == "DIRECTION":
                    pin["direction"] = tokens[1]
                elif keyword == "USE":
                    pin["use"] = tokens[1]
            elif inside in ("PORT", "OBS", "VIA"):
                if keyword == "LAYER":
                    shape_layer = tokens[1]
                elif keyword == "RECT":
                    numbers = [float(value) for value in tokens[1:] if value != "MASK"][-4:]
                    shape = (shape_layer, *numbers)
                    if inside == "PORT" and pin is not None:
                        pin["shapes"].append(shape)
                    elif inside == "OBS" and macro is not None:
                        macro["obstructions"].append(shape)
                    elif inside == "VIA" and via is not None:
                        via["shapes"].append(shape)
            elif inside == "LAYER" and layer is not None:
                if keyword == "TYPE":
                    layer["type"] = tokens[1]
                elif keyword == "WIDTH":
                    layer["width"] = float(tokens[1])
                elif keyword == "SPACING" and not layer["spacing"]:
                    layer["spacing"] = float(tokens[1])
                elif keyword == "DIRECTION":
                    layer["direction"] = tokens[1]
                elif keyword == "PITCH":
                    layer["pitch"] = float(tokens[1])
            elif inside == "SITE" and keyword == "SIZE":
                self.sites[self.site] = (float(tokens[1]), float(tokens[3]))


def transform(box, origin, orient, size):
    """places a box of a master at its instance's origin and orientation (DEF rules)"""
    x0, y0, x1, y1 = box
    width, height = size
    if orient in ("N", "R0"):
        points = [(x0, y0), (x1, y1)]
    elif orient in ("S", "R180"):
        points = [(width - x1, height - y1), (width - x0, height - y0)]
    elif orient in ("FN", "MY"):
        points = [(width - x1, y0), (width - x0, y1)]
    elif orient in ("FS", "MX"):
        points = [(x0, height - y1), (x1, height - y0)]
    else:
        raise ValueError("orientation " + orient + " is not handled")
    (a, b), (c, d) = points
    return (origin[0] + a, origin[1] + b, origin[0] + c, origin[1] + d)


class Def:
    def __init__(self, path, wires=False):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.tracks = []
        self.pins = []
        self.vias = {}
        self.wires = []
        self.want_wires = wires
        self.read()

    def read(self):
        section = None
        for tokens in statements(self.path):
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "END" and len(tokens) > 1 and tokens[1] == section:
                section = None
                continue
            if section is None:
                if keyword == "UNITS":
                    self.units = float(tokens[3])
                elif keyword == "DIEAREA":
                    numbers = [float(value) / self.units for value in tokens[1:] if value not in "()"]
                    xs = numbers[0::2]
                    ys = numbers[1::2]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif keyword == "ROW":
                    self.rows.append(tokens)
                elif keyword == "TRACKS":
                    self.tracks.append({"axis": tokens[1], "start": float(tokens[2]) / self.units,
                                        "count": int(tokens[4]), "step": float(tokens[6]) / self.units,
                                        "layers": tokens[tokens.index("LAYER") + 1:]})
                elif keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS"):
                    section = keyword
                continue
            if keyword != "-":
                continue
            if section == "COMPONENTS":
                self.component(tokens)
            elif section == "PINS":
                self.pin(tokens)
            elif section == "VIAS":
                self.via(tokens)
            elif section in ("NETS", "SPECIALNETS") and self.want_wires:
                self.net(tokens, section == "SPECIALNETS")

    def component(self, tokens):
        name = tokens[1]
        master = tokens[2]
        place = None
        orient = "N"
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                place = (float(tokens[index + 2]) / self.units, float(tokens[index + 3]) / self.units)
                orient = tokens[index + 5]
        self.components[name] = {"master": master, "place": place, "orient": orient}

    def pin(self, tokens):
        name = tokens[1]
        layer = None
        place = None
        orient = "N"
        boxes = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "LAYER":
                layer = tokens[index + 1]
                boxes.append((layer, *self.numbers(tokens, index + 2, 4)))
            elif token in ("PLACED", "FIXED", "COVER"):
                place = (float(tokens[index + 2]) / self.units, float(tokens[index + 3]) / self.units)
                orient = tokens[index + 5]
            index += 1
        for layer, x0, y0, x1, y1 in boxes:
            if place is None:
                continue
            box = rotate_pin((x0, y0, x1, y1), orient)
            self.pins.append((name, layer, box[0] + place[0], box[1] + place[1], box[2] + place[0], box[3] + place[1]))

    def numbers(self, tokens, index, count):
        found = []
        while len(found) < count:
            token = tokens[index]
            if token in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
                continue
            if token not in ("(", ")"):
                found.append(float(token) / self.units)
            index += 1
        return found

    def via(self, tokens):
        name = tokens[1]
        shapes = []
        rule = {}
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "POLYGON"):
                layer = tokens[index + 1]
                numbers = []
                index += 2
                while index < len(tokens) and tokens[index] not in ("+",):
                    if tokens[index] not in "()" and tokens[index] != "MASK":
                        numbers.append(float(tokens[index]) / self.units)
                    index += 1
                xs = numbers[0::2]
                ys = numbers[1::2]
                shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
                continue
            if token in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "LAYERS", "OFFSET", "ORIGIN"):
                count = {"CUTSIZE": 2, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2, "LAYERS": 3,
                         "OFFSET": 4, "ORIGIN": 2}[token]
                rule[token] = tokens[index + 1:index + 1 + count]
                index += 1 + count
                continue
            index += 1
        if rule:
            cut_x, cut_y = (float(value) / self.units for value in rule["CUTSIZE"])
            space_x, space_y = (float(value) / self.units for value in rule.get("CUTSPACING", ["0", "0"]))
            rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (float(value) / self.units for value in rule["ENCLOSURE"])
            offsets = [float(value) / self.units for value in rule.get("OFFSET", ["0"] * 4)]
            origin = [float(value) / self.units for value in rule.get("ORIGIN", ["0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            bottom, cut, top = rule["LAYERS"]
            for layer, ex, ey, ox, oy in ((bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                                          (top, top_x, top_y, offsets[2], offsets[3]),
                                          (cut, 0.0, 0.0, 0.0, 0.0)):
                x = origin[0] + ox
                y = origin[1] + oy
                shapes.append((layer, x - width / 2 - ex, y - height / 2 - ey, x + width / 2 + ex, y + height / 2 + ey))
        self.vias[name] = shapes

    def net(self, tokens, special):
        name = tokens[1]
        layer = None
        width = 0.0
        point = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = tokens[index + 1]
                index += 2
                width = None
                if special and index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
                    width = float(tokens[index]) / self.units
                    index += 1
                point = None
                continue
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                if layer is None:
                    continue
                x = point[0] if values[0] == "*" else float(values[0]) / self.units
                y = point[1] if values[1] == "*" else float(values[1]) / self.units
                extension = float(values[2]) / self.units if len(values) > 2 else None
                if point is not None:
                    self.wires.append(("wire", name, layer, width, point, (x, y), extension, special))
                point = (x, y)
                continue
            if token == "RECT" and layer is not None and point is not None:
                numbers = [float(value) / self.units for value in tokens[index + 1:index + 7] if value not in "()"]
                self.wires.append(("rect", name, layer, (point[0] + numbers[0], point[1] + numbers[1],
                                                         point[0] + numbers[2], point[1] + numbers[3]), special))
                index += 7
                continue
            if token in ("VIRTUAL",):
                point = None
                index += 1
                continue
            if token in ("MASK", "STYLE", "TAPERRULE", "SHAPE", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
                         "ESTCAP", "NONDEFAULTRULE", "PROPERTY", "VOLTAGE", "FIXEDBUMP", "FREQUENCY"):
                index += 2
                continue
            if token in ("+", "TAPER") or layer is None:
                if token == "+":
                    layer = None if index + 1 < len(tokens) and tokens[index + 1] not in (
                        "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHAPE", "MASK", "STYLE") else layer
                index += 1
                continue
            if point is not None:
                self.wires.append(("via", name, token, point, special))
            index += 1

    def core(self, lef):
        boxes = []
        for row in self.rows:
            site = row[2]
            x = float(row[3]) / self.units
            y = float(row[4]) / self.units
            count_x = int(row[row.index("DO") + 1])
            count_y = int(row[row.index("BY") + 1])
            step_x = float(row[row.index("STEP") + 1]) / self.units if "STEP" in row else 0.0
            site_width, site_height = lef.sites[site]
            boxes.append((x, y, x + max(count_x * step_x, site_width), y + count_y * site_height))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def rotate_pin(box, orient):
    x0, y0, x1, y1 = box
    if orient in ("N",):
        return box
    if orient == "S":
        return (-x1, -y1, -x0, -y0)
    if orient == "E":
        return (y0, -x1, y1, -x0)
    if orient == "W":
        return (-y1, x0, -y0, x1)
    if orient == "FN":
        return (-x1, y0, -x0, y1)
    if orient == "FS":
        return (x0, -y1, x1, -y0)
    raise ValueError("pin orientation " + orient + " is not handled")


def shapes(layout, lef):
    """every routed shape as (net, layer, box, special), with wires given their width and vias their rectangles"""
    for item in layout.wires:
        kind = item[0]
        if kind == "wire":
            _, net, layer, width, start, end, extension, special = item
            if width is None:
                width = lef.layers[layer]["width"] if layer in lef.layers else 0.0
            half = width / 2
            # a regular wire reaches half its width past each end point, a special wire ends at them
            ext = (0.0 if special else half) if extension is None else extension
            (x0, y0), (x1, y1) = start, end
            if y0 == y1:
                box = (min(x0, x1) - ext, y0 - half, max(x0, x1) + ext, y0 + half)
            elif x0 == x1:
                box = (x0 - half, min(y0, y1) - ext, x0 + half, max(y0, y1) + ext)
            else:
                box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            yield net, layer, box, special
        elif kind == "rect":
            _, net, layer, box, special = item
            yield net, layer, box, special
        else:
            _, net, via, point, special = item
            definition = layout.vias.get(via)
            if definition is None and via in lef.vias:
                definition = lef.vias[via]["shapes"]
            if definition is None:
                raise KeyError("via " + via + " has no definition")
            for layer, x0, y0, x1, y1 in definition:
                yield net, layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1), special
