import hashlib
import re

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?(?:\s+\+\s+(PLACED|FIXED|COVER|UNPLACED|FIRM|LOCKED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?)?")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s+SYNTHESIZED)?\s*\)")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class DefError(Exception):
    pass


def read_masters(paths):
    """Class, size, and each signal pin's direction and shape centre of every LEF macro."""
    masters = {}
    for path in paths:
        macro = None
        pin = None
        shapes = []
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}}
                    masters[words[1]] = macro
                    name = words[1]
                elif macro is None:
                    continue
                elif pin is None and words[0] == "CLASS":
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif pin is None and words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "PIN":
                    pin = {"direction": None, "use": "SIGNAL", "centre": None}
                    pin_name = words[1]
                    shapes = []
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[0] in ("RECT", "POLYGON"):
                    numbers = [float(word) for word in words[1:] if re.match(r"^-?[0-9.]+$", word)]
                    if words[1] == "MASK":
                        numbers = numbers[1:]
                    shapes.extend(zip(numbers[0::2], numbers[1::2]))
                elif pin is not None and words[:2] == ["END", pin_name]:
                    if shapes:
                        xs = [x for x, _ in shapes]
                        ys = [y for _, y in shapes]
                        pin["centre"] = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
                    if pin["use"] not in ("POWER", "GROUND"):
                        macro["pins"][pin_name] = pin
                    pin = None
                elif pin is None and words[:2] == ["END", name]:
                    macro = None
    return masters


def inputs_of(master):
    return sorted(name for name, pin in master["pins"].items() if pin["direction"] == "INPUT")


def outputs_of(master):
    return sorted(name for name, pin in master["pins"].items() if pin["direction"] == "OUTPUT")


def place_point(place, size, point):
    """A point of a cell in DEF units, from its origin and orientation."""
    x0, y0, orient = place
    width, height = size
    x, y = point
    moves = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }
    dx, dy = moves[orient]
    return x0 + dx, y0 + dy


def wire_length(statements):
    """Sum of the segment lengths of a net's wire statements, in DEF units."""
    total = 0
    for statement in statements:
        tokens = TOKEN.findall(statement)
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token in ("RECT", "VIRTUAL"):
                close = tokens.index(")", index)
                if token == "VIRTUAL":
                    previous = None
                index = close + 1
                continue
            if token != "(":
                index += 1
                continue
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) < 2:
                raise DefError(f"wire point without two values: {statement.strip()}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None:
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
            index = close + 1
    return total


def read_def(path, keep_wires=None):
    """Die, components, ports and nets of a DEF.

    Each net holds its members as a frozenset of (instance, pin) with PIN for a port, a digest of its
    wiring text and its count of wire statements. keep_wires(name, members) picks the nets whose wire
    statements are kept for their length.
    """
    layout = {"units": None, "die": None, "components": {}, "ports": {}, "nets": {}, "wires": {}}
    declared = {}
    section = None
    stanza = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS"):
                    section = "OTHER"
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    xs, ys = values[0::2], values[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                continue
            if line.startswith("END "):
                if stanza:
                    raise DefError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section == "OTHER":
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if not match or match.group(3) is None or not line.rstrip().endswith(";"):
                    raise DefError(f"{path}:{number}: unread component line: {line.rstrip()}")
                name, master, status, x, y, orient = match.groups()
                place = (int(x), int(y), orient) if x is not None else None
                layout["components"][name] = (master, status, place)
                continue
            stripped = line.strip()
            if not stripped:
                continue
            if not stanza and not stripped.startswith("- "):
                raise DefError(f"{path}:{number}: unread {section.lower()} line: {stripped}")
            if stanza and not stripped.startswith(("(", "+", "NEW ", ";")):
                raise DefError(f"{path}:{number}: unread {section.lower()} line: {stripped}")
            stanza.append(stripped)
            if not stripped.endswith(";"):
                continue
            if section == "PINS":
                read_port(layout, stanza, path, number)
            else:
                read_net(layout, stanza, keep_wires, path, number)
            stanza = []
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise DefError(f"{path}: no {section} section")
        found = len(layout[{"COMPONENTS": "components", "PINS": "ports", "NETS": "nets"}[section]])
        if found != declared[section]:
            raise DefError(f"{path}: {found} {section.lower()} read, {declared[section]} declared")
    if layout["units"] is None or layout["die"] is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    return layout


def read_port(layout, stanza, path, number):
    text = " ".join(stanza)
    name = text.split()[1]
    direction = re.search(r"\+ DIRECTION (\S+)", text)
    place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    if not direction:
        raise DefError(f"{path}:{number}: port {name} has no direction")
    point = (int(place.group(1)), int(place.group(2))) if place else None
    layout["ports"][name] = (direction.group(1), point)


def read_net(layout, stanza, keep_wires, path, number):
    """The connections run up to the first option; wiring runs from ROUTED, FIXED or COVER to the end."""
    text = " ".join(stanza)
    name = text.split()[1]
    body = text[2 + len(name) + 1:]
    cut = re.search(r"(?:^|\s)(\+|;)", body)
    members = frozenset(CONNECTION.findall(body[:cut.start()] if cut else body))
    if len(members) != body[:cut.start() if cut else len(body)].count("("):
        raise DefError(f"{path}:{number}: unread connection of net {name}")
    wiring = re.search(r"\+ (?:" + "|".join(WIRING) + r")\b", body)
    routes = body[wiring.start():] if wiring else ""
    count = routes.count(" NEW ") + 1 if "(" in routes else 0
    digest = hashlib.blake2b(routes.encode(), digest_size=12).digest()
    layout["nets"][name] = (members, digest, count)
    if keep_wires is not None and keep_wires(name, members):
        statements = re.split(r"\s(?:NEW|\+\s+(?:" + "|".join(WIRING) + r"))\s", " " + routes)
        layout["wires"][name] = [statement.strip(" ;") for statement in statements if statement.strip(" ;")]
