#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
STEP_UM = 5.0
WORST_LISTED = 25

# The solver merges the nodes of a layer within half its node pitch, at most 10 um or ten track pitches, so a
# via's nodes can sit that far from the array's center.
NODE_PITCH_UM = 10.0


class Unusable(Exception):
    pass


# LEF
def lef_statements(path):
    with open(path) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    return text.replace(";", " ; ").split()


BLOCKS = ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE")
SECTIONS = ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "ARRAY", "NOISETABLE", "CORRECTIONTABLE")


def block_end(tokens, position, name):
    end = position
    while True:
        end = tokens.index("END", end + 1)
        if tokens[end + 1] == name:
            return end


def read_lef(paths):
    layers = {}
    order = []
    macros = {}
    vias = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unusable(f"{path}: no such LEF")
        tokens = lef_statements(path)
        position = 0
        try:
            while position < len(tokens):
                word = tokens[position].upper()
                if word in BLOCKS:
                    name = tokens[position + 1]
                    if word == "MACRO":
                        position, macros[name] = lef_macro(tokens, position + 2, name)
                        continue
                    end = block_end(tokens, position, name)
                    if word == "LAYER":
                        if name not in layers:
                            order.append(name)
                        layers[name] = lef_layer(tokens[position + 2:end])
                    elif word == "VIA":
                        vias[name] = lef_via(tokens[position + 2:end])
                    position = end + 2
                elif word in SECTIONS:
                    position = block_end(tokens, position, word) + 2
                elif word == "END":
                    position += 2
                else:
                    position = tokens.index(";", position) + 1
        except (ValueError, IndexError):
            raise Unusable(f"{path}: cannot parse near token {position}")
    return layers, order, macros, vias


def lef_layer(body):
    layer = {"type": None, "limit": None, "pitch": None, "table": False}
    for index, token in enumerate(body):
        if token == "TYPE":
            layer["type"] = body[index + 1]
        elif token == "PITCH" and layer["pitch"] is None:
            layer["pitch"] = float(body[index + 1])
        elif token == "DCCURRENTDENSITY" and body[index + 1] == "AVERAGE":
            try:
                layer["limit"] = float(body[index + 2])
            except ValueError:
                layer["table"] = True
    return layer


def lef_via(body):
    rects = []
    layer = None
    for index, token in enumerate(body):
        if token == "LAYER":
            layer = body[index + 1]
        elif token == "RECT":
            numbers = [float(v) for v in body[index + 1:index + 5]]
            rects.append((layer, numbers))
    return {"rects": rects}


def lef_macro(tokens, position, name):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and tokens[position + 1] == name:
            return position + 2, macro
        if word == "SIZE":
            macro["size"] = (float(tokens[position + 1]), float(tokens[position + 3]))
            position += 4
        elif word == "ORIGIN":
            macro["origin"] = (float(tokens[position + 1]), float(tokens[position + 2]))
            position += 3
        elif word == "PIN":
            pin = tokens[position + 1]
            rects = []
            layer = None
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == pin):
                if tokens[position] == "LAYER":
                    layer = tokens[position + 1]
                elif tokens[position] == "RECT":
                    numbers = tokens[position + 1:position + 5]
                    if numbers[0] == "MASK":
                        numbers = tokens[position + 3:position + 7]
                    rects.append((layer, [float(v) for v in numbers]))
                elif tokens[position] == "POLYGON":
                    rects.append((layer, None))
                position += 1
            macro["pins"][pin] = rects
            position += 2
        elif word == "OBS":
            while tokens[position] != "END":
                position += 1
            position += 1
        else:
            position += 1
    raise Unusable(f"MACRO {name} has no END")


# DEF
def def_statements(path, wanted):
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            head = line.split(None, 2)
            if not head:
                continue
            if section is None:
                if head[0] in wanted and len(head) > 1 and head[1] != ";":
                    section = head[0]
                elif head[0] == "UNITS":
                    yield "UNITS", line.split()
                elif head[0] == "END" and len(head) > 1 and head[1] == "DESIGN":
                    return
                continue
            if head[0] == "END" and len(head) > 1 and head[1] == section:
                if statement:
                    raise Unusable(f"{path}: unterminated statement in {section}")
                section = None
                continue
            statement.extend(line.split())
            if statement[-1] == ";":
                yield section, statement
                statement = []


def points(tokens, index, previous):
    values = []
    index += 1
    while tokens[index] != ")":
        values.append(tokens[index])
        index += 1
    if len(values) not in (2, 3):
        raise Unusable(f"bad point ( {' '.join(values)} )")
    x = previous[0] if values[0] == "*" else float(values[0])
    y = previous[1] if values[1] == "*" else float(values[1])
    extension = float(values[2]) if len(values) == 3 else 0.0
    return index + 1, (x, y), extension


def def_via(tokens):
    fields = {}
    rects = []
    index = 2
    while index < len(tokens) - 1:
        if tokens[index] == "+":
            key = tokens[index + 1]
            index += 2
            if key in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 1
                corners = []
                if tokens[index] == "+" and tokens[index + 1] == "MASK":
                    index += 3
                while index < len(tokens) and tokens[index] == "(":
                    index, point, _ = points(tokens, index, (0, 0))
                    corners.append(point)
                if key == "POLYGON":
                    raise Unusable(f"via {tokens[1]}: POLYGON is not read")
                (x0, y0), (x1, y1) = corners
                rects.append((layer, [min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)]))
                continue
            values = []
            while index < len(tokens) - 1 and tokens[index] != "+":
                values.append(tokens[index])
                index += 1
            fields[key] = values
        else:
            index += 1
    if "PATTERN" in fields:
        raise Unusable(f"via {tokens[1]}: PATTERN is not read")
    if "VIARULE" not in fields:
        return {"rects": rects}
    bottom, cut, top = fields["LAYERS"]
    cut_x, cut_y = (float(v) for v in fields["CUTSIZE"])
    space_x, space_y = (float(v) for v in fields["CUTSPACING"])
    bottom_x, bottom_y, top_x, top_y = (float(v) for v in fields["ENCLOSURE"])
    rows, columns = (int(v) for v in fields.get("ROWCOL", ["1", "1"]))
    origin_x, origin_y = (float(v) for v in fields.get("ORIGIN", ["0", "0"]))
    offsets = [float(v) for v in fields.get("OFFSET", ["0", "0", "0", "0"])]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    rects = [(bottom, [origin_x + offsets[0] - width / 2 - bottom_x, origin_y + offsets[1] - height / 2 - bottom_y,
                       origin_x + offsets[0] + width / 2 + bottom_x, origin_y + offsets[1] + height / 2 + bottom_y]),
             (top, [origin_x + offsets[2] - width / 2 - top_x, origin_y + offsets[3] - height / 2 - top_y,
                    origin_x + offsets[2] + width / 2 + top_x, origin_y + offsets[3] + height / 2 + top_y])]
    for row in range(rows):
        for column in range(columns):
            x = origin_x - width / 2 + column * (cut_x + space_x)
            y = origin_y - height / 2 + row * (cut_y + space_y)
            rects.append((cut, [x, y, x + cut_x, y + cut_y]))
    return {"rects": rects}


def orient(rect, orientation, width, height):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in corners:
        moved.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
        }[orientation])
    (a, b), (c, d) = moved
    return [min(a, c), min(b, d), max(a, c), max(b, d)]


def read_def(path, nets):
    if not os.path.isfile(path):
        raise Unusable(f"{path}: no such DEF")
    units = None
    vias = {}
    components = []
    pins = collections.defaultdict(list)
    special = {}
    for section, tokens in def_statements(path, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")):
        if section == "UNITS":
            units = float(tokens[3])
        elif section == "VIAS":
            vias[tokens[1]] = def_via(tokens)
        elif section == "COMPONENTS":
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "COVER"):
                    components.append((tokens[1], tokens[2], float(tokens[index + 2]), float(tokens[index + 3]),
                                       tokens[index + 5]))
                    break
        elif section == "PINS":
            def_pin(tokens, nets, pins)
        elif section == "SPECIALNETS" and tokens[1] in nets:
            special[tokens[1]] = def_special(tokens)
    if units is None:
        raise Unusable(f"{path}: no UNITS")
    return units, vias, components, pins, special


def def_pin(tokens, nets, pins):
    net = tokens[tokens.index("NET") + 1] if "NET" in tokens else None
    if net not in nets:
        return
    shapes = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] == "PORT":
            shapes = []
        elif token == "+" and tokens[index + 1] == "LAYER":
            layer = tokens[index + 2]
            index += 3
            while tokens[index] != "(":
                index += 1
            index, first, _ = points(tokens, index, (0, 0))
            index, second, _ = points(tokens, index, first)
            shapes.append((layer, [first[0], first[1], second[0], second[1]]))
            continue
        elif token == "+" and tokens[index + 1] in ("POLYGON", "VIA"):
            raise Unusable(f"pin {tokens[1]}: {tokens[index + 1]} is not read")
        elif token == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            x, y = float(tokens[index + 3]), float(tokens[index + 4])
            orientation = tokens[index + 6]
            for layer, rect in shapes:
                turned = orient(rect, orientation, 0, 0)
                pins[net].append((layer, [turned[0] + x, turned[1] + y, turned[2] + x, turned[3] + y]))
            shapes = []
            index += 7
            continue
        index += 1


def def_special(tokens):
    net = {"global": [], "explicit": [], "wires": [], "vias": []}
    index = 2
    while tokens[index] == "(":
        owner, pin = tokens[index + 1], tokens[index + 2]
        if owner == "*":
            net["global"].append(pin)
        elif owner != "PIN":
            net["explicit"].append((owner, pin))
        index += 4
    layer = None
    width = 0.0
    last = None
    after_via = False
    while index < len(tokens) and tokens[index] != ";":
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER") or token == "NEW":
            index += 2 if token == "+" else 1
            layer, width = tokens[index], float(tokens[index + 1])
            index += 2
            shape = "STRIPE"
            last = None
            after_via = False
        elif token == "+" and tokens[index + 1] == "SHIELD":
            raise Unusable("SHIELD wiring is not read")
        elif token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
            if tokens[index + 1] == "STYLE":
                raise Unusable("STYLE wiring is not read")
            if tokens[index + 1] == "SHAPE":
                shape = tokens[index + 2]
            index += 3
        elif token == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
            if tokens[index + 1] == "POLYGON":
                raise Unusable("POLYGON wiring is not read")
            rect_layer = tokens[index + 2]
            index, first, _ = points(tokens, index + 3, (0, 0))
            index, second, _ = points(tokens, index, first)
            net["wires"].append((rect_layer, [min(first[0], second[0]), min(first[1], second[1]),
                                              max(first[0], second[0]), max(first[1], second[1])], "RECT"))
        elif token == "+":
            index += 2
            while index < len(tokens) and tokens[index] not in ("+", ";", "NEW"):
                index += 1
        elif token == "(":
            if after_via:
                raise Unusable("wiring that goes on after a via is not read")
            index, point, extension = points(tokens, index, last)
            if last is not None:
                half = width / 2
                x0, x1 = sorted((last[0], point[0]))
                y0, y1 = sorted((last[1], point[1]))
                if x0 != x1 and y0 != y1:
                    raise Unusable("diagonal wiring is not read")
                if y0 == y1:
                    net["wires"].append((layer, [x0 - extension, y0 - half, x1 + extension, y1 + half], shape))
                else:
                    net["wires"].append((layer, [x0 - half, y0 - extension, x1 + half, y1 + extension], shape))
            last = point
        else:
            if last is None:
                raise Unusable(f"via {token} without a point")
            if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                raise Unusable(f"via array {token} DO is not read")
            net["vias"].append((token, last))
            after_via = True
            index += 1
    return net


# SHAPES
class Plane:
    def __init__(self, step):
        self.step = step
        self.cells = collections.defaultdict(list)
        self.rects = []
        self.used = set()

    def add(self, rect, kind, tag=None):
        number = len(self.rects)
        self.rects.append((rect, kind, tag))
        step = self.step
        for column in range(int(rect[0] // step), int(rect[2] // step) + 1):
            for row in range(int(rect[1] // step), int(rect[3] // step) + 1):
                self.cells[column, row].append(number)

    def at(self, x, y):
        found = []
        for number in self.cells.get((int(x // self.step), int(y // self.step)), ()):
            rect = self.rects[number][0]
            if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]:
                found.append(number)
        return found


def short_side(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def preference(plane, number):
    rect, kind, _ = plane.rects[number]
    return short_side(rect), kind != "CELL PIN", kind != "VIA METAL"


def build_planes(net, design, library):
    units, def_vias, components, pins, special = design
    layers, order, macros, lef_vias = library
    wiring = special[net]
    planes = collections.defaultdict(lambda: Plane(STEP_UM * units))
    arrays = collections.defaultdict(list)

    for layer, rect, shape in wiring["wires"]:
        planes[layer].add(rect, "WIRE", shape)
    for layer, rect in pins[net]:
        planes[layer].add(rect, "BLOCK PIN", "PIN")

    for name, (x, y) in wiring["vias"]:
        if name in def_vias:
            rects = def_vias[name]["rects"]
        elif name in lef_vias:
            rects = [(layer, [value * units for value in rect]) for layer, rect in lef_vias[name]["rects"]]
        else:
            raise Unusable(f"via {name} is defined neither in the DEF nor in a LEF")
        metals = []
        cuts = collections.Counter()
        for layer, rect in rects:
            kind = layers.get(layer, {}).get("type")
            if kind == "ROUTING":
                planes[layer].add([rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y], "VIA METAL", (layer, name))
                if layer not in metals:
                    metals.append(layer)
            elif kind == "CUT":
                cuts[layer] += 1
            else:
                raise Unusable(f"via {name}: layer {layer} is not in the technology LEF")
        if len(metals) != 2 or len(cuts) != 1:
            raise Unusable(f"via {name}: not two metals and one cut layer")
        bottom, top = sorted(metals, key=order.index)
        cut_layer, count = next(iter(cuts.items()))
        arrays[bottom, top].append({"name": name, "x": x, "y": y, "cuts": count, "cut": cut_layer, "lines": 0})

    owners = set(wiring["global"])
    explicit = collections.defaultdict(set)
    for owner, pin in wiring["explicit"]:
        explicit[owner].add(pin)
    missing = set()
    for name, master, x, y, orientation in components:
        macro = macros.get(master)
        if macro is None:
            missing.add(master)
            continue
        wanted = owners | explicit.get(name, set())
        for pin, rects in macro["pins"].items():
            if pin not in wanted:
                continue
            width, height = macro["size"]
            for layer, rect in rects:
                if layers.get(layer, {}).get("type") != "ROUTING":
                    continue
                if rect is None:
                    raise Unusable(f"{master} pin {pin}: POLYGON is not read")
                shifted = [rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                           rect[2] + macro["origin"][0], rect[3] + macro["origin"][1]]
                turned = orient(shifted, orientation, width, height)
                planes[layer].add([x + value * units if index % 2 == 0 else y + value * units
                                   for index, value in enumerate(turned)], "CELL PIN", (layer, master, pin))
    if missing:
        raise Unusable(f"no LEF for {len(missing)} placed masters, e.g. {sorted(missing)[:5]}")
    return planes, arrays


# JUDGING
def read_current(path, units, layers):
    if not os.path.isfile(path):
        raise Unusable(f"{path}: no such report")
    lines = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != HEADER:
            raise Unusable(f"{path}: header is not the solver's current report")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7 or fields[0] not in layers or fields[3] not in layers:
                    raise ValueError
                values = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
                if not all(math.isfinite(v) for v in values):
                    raise ValueError
            except ValueError:
                raise Unusable(f"{path}:{number}: cannot parse '{line.strip()}'")
            x0, y0, x1, y1 = (round(value * units) for value in values[:4])
            lines.append((number, fields[0], x0, y0, fields[3], x1, y1, abs(values[4])))
    if not lines:
        raise Unusable(f"{path}: no segments")
    return lines


def wire_width(plane, x0, y0, x1, y1):
    if (x0, y0) == (x1, y1):
        return None
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    first = plane.at(x0, y0)
    second = plane.at(x1, y1)
    if not first or not second:
        return None
    both = set(first) & set(second)
    aligned = []
    for number in both:
        rect = plane.rects[number][0]
        long_x = rect[2] - rect[0] >= rect[3] - rect[1]
        long_y = rect[3] - rect[1] >= rect[2] - rect[0]
        if (along_x and long_x) or (not along_x and long_y):
            aligned.append(number)
    if aligned:
        best = max(aligned, key=lambda n: preference(plane, n))
        return short_side(plane.rects[best][0]), best, aligned
    # The segment runs from one drawn shape into another, so the narrower of the two limits it.
    ends = []
    for numbers in (first, second):
        best = max(numbers, key=lambda n: preference(plane, n))
        ends.append((short_side(plane.rects[best][0]), best))
    return min(ends) + (first + second,)


def match_vias(lines, arrays, layers, units):
    pitch = {}
    for name, layer in layers.items():
        if layer["type"] == "ROUTING":
            pitch[name] = min(NODE_PITCH_UM, 10 * (layer["pitch"] or NODE_PITCH_UM)) * units
    matched = {}
    for (bottom, top), group in arrays.items():
        reach_bottom, reach_top = pitch[bottom], pitch[top]
        step = max(reach_bottom, reach_top)
        grid = collections.defaultdict(list)
        candidates = [line for line in lines if (line[1], line[4]) == (bottom, top)]
        for line in candidates:
            grid[int(line[2] // step), int(line[3] // step)].append(line)
        for array in group:
            best = None
            column, row = int(array["x"] // step), int(array["y"] // step)
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for line in grid.get((column + dx, row + dy), ()):
                        near_bottom = max(abs(line[2] - array["x"]), abs(line[3] - array["y"]))
                        near_top = max(abs(line[5] - array["x"]), abs(line[6] - array["y"]))
                        if near_bottom > reach_bottom or near_top > reach_top:
                            continue
                        distance = (near_bottom + near_top, line[0])
                        if best is None or distance < best[0]:
                            best = (distance, line)
            if best is None:
                continue
            array["lines"] += 1
            entry = matched.setdefault(best[1][0], {"cuts": 0, "cut": array["cut"], "arrays": []})
            if entry["cut"] != array["cut"]:
                raise Unusable(f"line {best[1][0]}: arrays on two cut layers")
            entry["cuts"] += array["cuts"]
            entry["arrays"].append(array)
    return matched


def judge_net(net, path, design, library):
    units = design[0]
    layers, order = library[0], library[1]
    lines = read_current(path, units, layers)
    planes, arrays = build_planes(net, design, library)
    results = []
    unmatched = []
    via_lines = []
    for line in lines:
        number, layer0, x0, y0, layer1, x1, y1, current = line
        if layer0 == layer1:
            if layers[layer0]["type"] != "ROUTING":
                unmatched.append((line, "not a routing layer"))
                continue
            found = wire_width(planes[layer0], x0, y0, x1, y1) if layer0 in planes else None
            if found is None:
                unmatched.append((line, "no drawn shape holds both ends"))
                continue
            width, shape, holders = found
            kind = planes[layer0].rects[shape][1]
            results.append({"net": net, "layer": layer0, "pins": kind == "CELL PIN", "line": line, "kind": kind,
                            "size": width / units, "density": current * 1e3 / (width / units)})
            planes[layer0].used.update(holders)
        else:
            pair = sorted((layer0, layer1), key=order.index)
            if pair != [layer0, layer1]:
                line = (number, layer1, x1, y1, layer0, x0, y0, current)
            via_lines.append(line)
    matched = match_vias(via_lines, arrays, layers, units)
    feeds = collections.Counter()
    for line in via_lines:
        entry = matched.get(line[0])
        if entry is None:
            unmatched.append((line, "no via array of the grid at its nodes"))
            continue
        results.append({"net": net, "layer": entry["cut"], "pins": False, "line": line,
                        "kind": f"{len(entry['arrays'])} array(s)", "size": entry["cuts"],
                        "density": line[7] * 1e3 / entry["cuts"]})
        top = planes[line[4]]
        for number in top.at(line[5], line[6]):
            if top.rects[number][1] in ("WIRE", "BLOCK PIN"):
                feeds[line[4], number] += line[7]
                break
    unreported = collections.Counter()
    for group in arrays.values():
        for array in group:
            if array["lines"] == 0:
                unreported[array["cut"]] += 1
    idle = collections.Counter()
    for layer, plane in planes.items():
        for number, (rect, kind, shape) in enumerate(plane.rects):
            if kind == "WIRE" and number not in plane.used:
                idle[layer, shape] += 1
    strap = None
    if feeds:
        top = max((layer for layer, _ in feeds), key=order.index)
        current, number = max((value, number) for (layer, number), value in feeds.items() if layer == top)
        rect = planes[top].rects[number][0]
        strap = {"net": net, "layer": top, "current": current, "width": short_side(rect) / units,
                 "where": f"({rect[0] / units:.3f}, {rect[1] / units:.3f}) - ({rect[2] / units:.3f}, "
                          f"{rect[3] / units:.3f})"}
    return results, unmatched, unreported, idle, len(lines), strap


def location(line, units):
    _, layer0, x0, y0, layer1, x1, y1, _ = line
    return f"({x0 / units:.3f}, {y0 / units:.3f}) {layer0} - ({x1 / units:.3f}, {y1 / units:.3f}) {layer1}"


def main():
    parser = argparse.ArgumentParser(description="Judges the supply grid's current density against the "
                                                 "technology LEF's DCCURRENTDENSITY AVERAGE limits.")
    parser.add_argument("--ir-dir", required=True, help="folder with NET.current.csv from the ir check")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF holding the supply nets")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        library = read_lef(args.lef)
        layers, order = library[0], library[1]
        if not any(layer["type"] == "ROUTING" for layer in layers.values()):
            raise Unusable(f"{args.lef[0]}: no routing layers")
        design = read_def(args.def_path, set(args.nets))
        units = design[0]
        for net in args.nets:
            if net not in design[4]:
                raise Unusable(f"{args.def_path}: no special wiring for {net}")
        results = []
        unmatched = []
        unreported = collections.Counter()
        idle = collections.Counter()
        totals = {}
        straps = {}
        for net in args.nets:
            path = os.path.join(args.ir_dir, f"{net}.current.csv")
            net_results, net_unmatched, net_unreported, net_idle, totals[net], straps[net] = judge_net(
                net, path, design, library)
            results += net_results
            unmatched += [(net, line, reason) for line, reason in net_unmatched]
            unreported += net_unreported
            idle += net_idle
    except (Unusable, OSError, ValueError, IndexError, KeyError) as error:
        with open(args.report, "w") as report:
            report.write(f"Supply grid current density\n\nProblem: {error}\n\nFAIL\n")
        print(f"current density: {error}\nFAIL")
        sys.exit(2)

    # LIMITS
    problems = []
    by_layer = collections.defaultdict(list)
    for result in results:
        by_layer[result["layer"], result["pins"]].append(result)
    for layer in {layer for layer, _ in by_layer}:
        if layers[layer]["limit"] is None:
            form = "a table" if layers[layer]["table"] else "no"
            problems.append(f"{layer} carries current but the LEF gives {form} DCCURRENTDENSITY AVERAGE limit")
    for net in args.nets:
        kinds = {layers[r["layer"]]["type"] for r in results if r["net"] == net}
        for kind, name in (("ROUTING", "wire segment"), ("CUT", "via")):
            if kind not in kinds:
                problems.append(f"{net}: no {name} was judged")
    if unmatched:
        problems.append(f"{len(unmatched)} current lines match no shape of the grid")

    # WORST PER LAYER
    over = []
    rows = []
    for layer, pins in sorted(by_layer, key=lambda key: (order.index(key[0]), key[1])):
        limit = layers[layer]["limit"]
        group = by_layer[layer, pins]
        worst = max(group, key=lambda r: r["density"])
        wire = layers[layer]["type"] == "ROUTING"
        rows.append({
            "layer": f"{layer} pins" if pins else layer, "judged": len(group), "net": worst["net"], "current": worst["line"][7] * 1e3,
            "size": f"{worst['size']:.3f} um" if wire else f"{worst['size']} cuts",
            "density": worst["density"], "limit": limit, "unit": "mA/um" if wire else "mA/cut",
            "share": 100 * worst["density"] / limit if limit else float("nan"),
            "where": location(worst["line"], units), "shape": worst["kind"]})
        if limit:
            over += [r for r in group if r["density"] > limit]
    status = "FAIL" if over or problems else "PASS"

    # REPORT
    with open(args.report, "w") as report:
        report.write("Supply grid current density\n\n")
        report.write(f"Currents: {', '.join(os.path.join(args.ir_dir, n + '.current.csv') for n in args.nets)}\n")
        report.write(f"Shapes: {args.def_path}, {', '.join(args.lef[1:])}\n")
        report.write(f"Limits: {args.lef[0]} (DCCURRENTDENSITY AVERAGE)\n")
        report.write(f"Lines read: {', '.join(f'{n} {totals[n]}' for n in args.nets)}\n\n")
        report.write("A wire segment is judged at the drawn width of the shape that holds both of its nodes along "
                     "its run,\nor at the narrower shape where it runs from one shape into another. A via line is "
                     "judged at its\ncurrent over the cuts of every via array whose nodes the solver merged into "
                     "it.\n\n")
        report.write(f"{'layer':<14} {'judged':>7} {'net':<4} {'mA':>8} {'width/cuts':>10} {'density':>8} "
                     f"{'limit':>6} {'unit':<6} {'share':>6}  worst at\n")
        for row in rows:
            report.write(f"{row['layer']:<14} {row['judged']:>7} {row['net']:<4} {row['current']:>8.4f} "
                         f"{row['size']:>10} {row['density']:>8.4f} {row['limit'] or float('nan'):>6g} "
                         f"{row['unit']:<6} {row['share']:>5.1f}%  {row['where']} ({row['shape']})\n")
        report.write("\nA pins row holds the segments that run in cell and macro pins rather than in the grid's "
                     "own shapes.\n\n")
        for net, strap in straps.items():
            if not strap:
                continue
            carried = max((r["line"][7] for r in by_layer.get((strap["layer"], False), []) if r["net"] == net),
                          default=0.0)
            if carried < 1e-9:
                report.write(f"{net}: the solver feeds the net over whole {strap['layer']} wires, so their own "
                             f"current is not modelled.\n")
            report.write(f"{net}: one {strap['layer']} wire collects at most {strap['current'] * 1e3:.3f} mA from "
                         f"its vias, {strap['current'] * 1e3 / strap['width']:.3f} mA/um over {strap['width']:.3f} "
                         f"um if fed from one end,\n  at {strap['where']} (not judged).\n")
        report.write("\n")
        for layer, count in sorted(unreported.items(), key=lambda item: order.index(item[0])):
            report.write(f"{layer}: {count} via arrays of the grid have no current line\n")
        for (layer, shape), count in sorted(idle.items(), key=lambda item: order.index(item[0][0])):
            report.write(f"{layer}: {count} {shape} wires hold no segment, since each holds a single node\n")
        if over:
            report.write(f"\nOver the limit: {len(over)}\n")
            for result in sorted(over, key=lambda r: -r["density"] / layers[r["layer"]]["limit"])[:WORST_LISTED]:
                report.write(f"  {result['net']} {result['layer']} line {result['line'][0]}: "
                             f"{result['density']:.4f} over {layers[result['layer']]['limit']:g} at "
                             f"{location(result['line'], units)}\n")
        if unmatched:
            report.write(f"\nUnmatched lines: {len(unmatched)}\n")
            for net, line, reason in unmatched[:WORST_LISTED]:
                report.write(f"  {net} line {line[0]}: {reason} at {location(line, units)}\n")
        for problem in problems:
            report.write(f"\nProblem: {problem}\n")
        report.write(f"\n{status}\n")

    for row in rows:
        print(f"{row['layer']:<14} {row['density']:.4f} {row['unit']} of {row['limit'] or float('nan'):g}, "
              f"{row['share']:.1f}% ({row['net']}, {row['judged']} judged)")
    for problem in problems:
        print(f"problem: {problem}")
    if over:
        print(f"{len(over)} wire segments or vias over the limit")
    print(f"report: {args.report}\n{status}")
    if problems:
        sys.exit(2)
    sys.exit(1 if over else 0)


if __name__ == "__main__":
    main()
