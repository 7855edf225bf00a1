#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import sys

# Nominal voltage and temperature of each corner's cells, as the views must state them.
CORNER_CONDITIONS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}
CLOCK_TABLES = ("minimum_period", "min_clock_tree_path", "max_clock_tree_path")
SRAM_FIELDS = ["instance", "macro", "width_um", "height_um", "orientation", "x_um", "y_um", "status"]


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def item(self, name, passed, detail):
        self.lines.append(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


# DEF
def read_layout(path):
    units = None
    die = None
    pins = {}
    components = {}
    declared = None
    section = None
    finished = set()
    entry = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] in ("PINS", "COMPONENTS"):
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                finished.add(section)
                section = None
                if finished == {"PINS", "COMPONENTS"}:
                    break
            elif section:
                if words[0] == "-":
                    entry = []
                if entry is None:
                    continue
                entry.extend(words)
                if entry[-1] != ";":
                    continue
                name = re.sub(r"\\(.)", r"\1", entry[1])
                if section == "PINS":
                    pins[name] = {
                        "direction": entry[entry.index("DIRECTION") + 1] if "DIRECTION" in entry else None,
                        "use": entry[entry.index("USE") + 1] if "USE" in entry else "SIGNAL",
                        "layers": {entry[index + 1] for index, word in enumerate(entry) if word == "LAYER"},
                    }
                else:
                    components[name] = entry[2:]
                entry = None
    return units, die, pins, declared, components


def placement(entry):
    for index, word in enumerate(entry):
        if word in ("PLACED", "FIXED", "COVER") and entry[index + 1] == "(":
            return int(entry[index + 2]), int(entry[index + 3]), entry[index + 5]
    return None


# LIBERTY
def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}():;,]|[^\s{}():;,"]+', text)


def parse_liberty(text):
    tokens = liberty_tokens(text)
    position = 0

    def group_body():
        nonlocal position
        body = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return body
            name = token
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] not in (";", "}"):
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                body.append(("attribute", name, " ".join(value).strip('"')))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body.append(("group", name, arguments, group_body()))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    body.append(("complex", name, arguments))
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        return body

    return group_body()


def groups(body, kind):
    return [item for item in body if item[0] == "group" and item[1] == kind]


def attribute(body, name):
    for item in body:
        if item[0] == "attribute" and item[1] == name:
            return item[2]
    return None


def read_liberty(path, design):
    with open(path) as view:
        top = parse_liberty(view.read())
    libraries = groups(top, "library")
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    library = libraries[0][3]
    cells = [cell for cell in groups(library, "cell") if cell[2] == [design]]
    if len(cells) != 1:
        raise ValueError(f"no single cell {design}")
    pins = {}
    arcs = {}
    clock_tables = {}

    def widen(found, key, values):
        low, high = found.get(key, (min(values), max(values)))
        found[key] = (min(low, min(values)), max(high, max(values)))

    def table_values(timing, kinds):
        values = []
        for table in timing[3]:
            if table[0] == "group" and table[1] in kinds:
                for row in table[3]:
                    if row[0] == "complex" and row[1] == "values":
                        for text in row[2]:
                            values.extend(float(value) for value in text.split(","))
        return values

    def take_pin(pin, inherited):
        name = pin[2][0]
        body = pin[3]
        pins[name] = attribute(body, "direction") or inherited
        for timing in groups(body, "timing"):
            kind = attribute(timing[3], "timing_type")
            related = attribute(timing[3], "related_pin")
            if kind in ("rising_edge", "falling_edge") and related:
                values = table_values(timing, ("cell_rise", "cell_fall"))
                if values:
                    widen(arcs, (name, related), values)
            elif kind in CLOCK_TABLES and attribute(body, "clock") == "true":
                values = table_values(timing, ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"))
                if values:
                    widen(clock_tables, (name, kind), values)

    cell = cells[0][3]
    for pin in groups(cell, "pin"):
        take_pin(pin, None)
    for bus in groups(cell, "bus"):
        for pin in groups(bus[3], "pin"):
            take_pin(pin, attribute(bus[3], "direction"))
    conditions = (float(attribute(library, "nom_voltage")), float(attribute(library, "nom_temperature")))
    return conditions, pins, arcs, clock_tables


# LEF
def read_abstract(path):
    macro = None
    size = None
    pins = {}
    pin = None
    obstructions = set()
    in_obstruction = False
    with open(path) as abstract:
        for line in abstract:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": "SIGNAL", "layers": set()}
            elif words[0] == "OBS":
                in_obstruction = True
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER" and (pin or in_obstruction):
                (pins[pin]["layers"] if pin else obstructions).add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return macro, size, pins, obstructions


# SPEF
def read_parasitics(path):
    design = None
    unit = None
    nets = 0
    last = ""
    with open(path) as parasitics:
        for line in parasitics:
            if line.startswith("*D_NET"):
                nets += 1
            elif design is None and line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif unit is None and line.startswith("*C_UNIT"):
                words = line.split()
                unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3}[words[2].upper()]
            if line.strip():
                last = line.strip()
    return design, unit, nets, last


# VERILOG
def read_netlist(path):
    module = None
    ports = set()
    instances = 0
    ended = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);")
    instance = re.compile(r"^ ([A-Za-z_][\w$]*) (\\\S+|[^\s(]+)\s+\(")
    with open(path) as netlist:
        for line in netlist:
            if module is None:
                match = re.match(r"^module\s+(\S+)", line)
                if match:
                    module = match.group(1)
                continue
            match = declaration.match(line)
            if match:
                ports.add(match.group(3))
                continue
            match = instance.match(line)
            if match and match.group(1) not in ("wire", "assign", "input", "output", "inout"):
                instances += 1
            if line.startswith("endmodule"):
                ended = True
    return module, ports, instances, ended


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Sanity of the hand-off views of one revision.")
    parser.add_argument("--views", required=True, help="folder that make handoff writes")
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--views-sdc", required=True)
    parser.add_argument("--flat-sdc", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    report = Report()
    design = args.design
    folder = args.views

    def view(name):
        return os.path.join(folder, name)

    # FILES
    expected = [f"{design}.gds", f"{design}.lef", f"{design}.v", f"{design}.pg.v", f"{design}_srams.csv"]
    expected += [f"{mode}_{corner}.sdc" for mode in args.modes for corner in args.corners]
    expected += [f"{design}_{corner}.{kind}" for corner in args.corners for kind in ("lib", "spef")]
    missing = [name for name in expected if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
    report.item("files", not missing, f"missing or empty: {', '.join(missing)}" if missing else f"{len(expected)} present")

    units, die, def_pins, declared, components = read_layout(args.layout)
    layout_read = units is not None and die is not None and len(die) == 4 and def_pins and declared == len(components)
    report.item("layout", layout_read, f"{args.layout}: {len(def_pins)} pins, {len(components)} of {declared} components")
    if not layout_read:
        return finish(report, args.report)
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    signal_ports = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # LIBERTY
    timing = {}
    clocks = {}
    for corner in args.corners:
        name = f"liberty {corner}"
        path = view(f"{design}_{corner}.lib")
        if not os.path.isfile(path):
            report.item(name, False, "no file")
            continue
        try:
            conditions, pins, arcs, clock_tables = read_liberty(path, design)
        except (ValueError, IndexError, TypeError) as error:
            report.item(name, False, f"unparsed: {error}")
            continue
        timing[corner] = arcs
        clocks[corner] = clock_tables
        wanted = CORNER_CONDITIONS.get(corner)
        report.item(f"{name} conditions", wanted is not None and conditions == wanted,
                    f"{conditions[0]} V, {conditions[1]} C (wanted {wanted})")
        absent = sorted(port for port in signal_ports if port not in pins)
        undirected = sorted(port for port in signal_ports if port in pins and not pins[port])
        mismatched = sorted(port for port, pin in signal_ports.items()
                            if pins.get(port) and pins[port].upper() != (pin["direction"] or "").upper())
        extra = sorted(pin for pin in pins if pin not in signal_ports)
        report.item(f"{name} ports", not (absent or undirected or mismatched or extra),
                    f"{len(signal_ports)} ports; absent {absent[:5]}, no direction {undirected[:5]}, "
                    f"direction unlike the DEF {mismatched[:5]}, not in the DEF {extra[:5]}")
        outputs = [port for port, pin in signal_ports.items() if pin["direction"] == "OUTPUT"]
        unclocked = sorted(port for port in outputs if not any(key[0] == port for key in arcs))
        report.item(f"{name} clock-to-output arcs", outputs and not unclocked,
                    f"{len(arcs)} arcs on {len(outputs)} outputs; outputs without one {unclocked[:5]}")
        clock_ports = sorted({key[0] for key in clock_tables})
        incomplete = [port for port in clock_ports if any((port, kind) not in clock_tables for kind in CLOCK_TABLES)]
        report.item(f"{name} clock pins", clock_ports and not incomplete,
                    f"clocks {clock_ports}, without period or insertion tables {incomplete}")

    # Each corner's clock-to-output must be shorter than the next slower corner's, at the table's least
    # and greatest entry alike.
    order = [corner for corner in ("fast", "typical", "slow") if corner in timing]
    for faster, slower in zip(order, order[1:]):
        common = sorted(set(timing[faster]) & set(timing[slower]))
        unlike = [key for key in common if timing[faster][key][0] >= timing[slower][key][0]
                  or timing[faster][key][1] >= timing[slower][key][1]]
        example = ""
        if unlike:
            key = unlike[0]
            example = (f", e.g. {key[1]}->{key[0]} {timing[faster][key][0]:.3f}..{timing[faster][key][1]:.3f} "
                       f"against {timing[slower][key][0]:.3f}..{timing[slower][key][1]:.3f} ns")
        worst = max((timing[faster][key][1] / timing[slower][key][1] for key in common), default=0.0)
        report.item(f"clock-to-output {faster} < {slower}", common and not unlike
                    and len(common) == len(timing[slower]),
                    f"{len(common)} arcs compared, {len(unlike)} not shorter, greatest ratio {worst:.3f}{example}")

    # A view written with several corners loaded takes the slow corner's clock figures.
    order = [corner for corner in ("fast", "typical", "slow") if corner in clocks]
    for faster, slower in zip(order, order[1:]):
        common = sorted(set(clocks[faster]) & set(clocks[slower]))
        unlike = [key for key in common if clocks[faster][key][1] >= clocks[slower][key][1]]
        details = [f"{key[0]} {key[1]} {clocks[faster][key][1]:.3f} against {clocks[slower][key][1]:.3f} ns"
                   for key in unlike]
        report.item(f"clock period and insertion {faster} < {slower}",
                    common and not unlike and len(common) == len(clocks[slower]),
                    f"{len(common)} tables compared; not shorter: {'; '.join(details) or 'none'}")

    # LEF
    path = view(f"{design}.lef")
    if os.path.isfile(path):
        macro, size, lef_pins, obstructions = read_abstract(path)
        size_equal = size is not None and all(abs(a - b) < 1.0 / units for a, b in zip(size, die_size))
        report.item("lef size", macro == design and size_equal, f"macro {macro}, size {size}, die {die_size}")
        absent = sorted(pin for pin in def_pins if pin not in lef_pins)
        unlike = sorted(pin for pin in def_pins if pin in lef_pins and
                        (lef_pins[pin]["layers"] != def_pins[pin]["layers"]
                         or lef_pins[pin]["use"] != def_pins[pin]["use"]
                         or lef_pins[pin]["direction"] != def_pins[pin]["direction"]))
        supplies = sorted(f"{pin} {'/'.join(sorted(lef_pins[pin]['layers']))}" for pin in lef_pins
                          if lef_pins[pin]["use"] in ("POWER", "GROUND"))
        report.item("lef pins", not absent and not unlike and len(lef_pins) == len(def_pins) and supplies,
                    f"{len(lef_pins)} of {len(def_pins)}; absent {absent[:5]}, layer, use or direction unlike "
                    f"the DEF {unlike[:5]}; supplies {supplies}")
        report.item("lef obstructions", bool(obstructions), f"layers {sorted(obstructions)}")
    else:
        report.item("lef", False, "no file")

    # SRAM LIST
    path = view(f"{design}_srams.csv")
    if os.path.isfile(path):
        problems = []
        with open(path, newline="") as listing:
            reader = csv.DictReader(listing)
            rows = list(reader)
            if reader.fieldnames != SRAM_FIELDS:
                problems.append(f"columns {reader.fieldnames}")
        names = [row.get("instance") for row in rows]
        if len(set(names)) != len(names):
            problems.append("repeated instances")
        for row in rows:
            try:
                x, y = float(row["x_um"]), float(row["y_um"])
                width, height = float(row["width_um"]), float(row["height_um"])
            except (TypeError, ValueError, KeyError):
                problems.append(f"unread row {row}")
                continue
            placed = components.get(row["instance"])
            where = (round(x * units), round(y * units), row["orientation"])
            if not placed or placed[0] != row["macro"] or placement(placed) != where:
                problems.append(f"{row['instance']} unlike the DEF")
            if x < 0 or y < 0 or x + width > die_size[0] + 1e-6 or y + height > die_size[1] + 1e-6:
                problems.append(f"{row['instance']} outside the die")
        report.item("sram list", len(rows) == args.srams and not problems,
                    f"{len(rows)} rows of {args.srams}; {'; '.join(problems[:5]) or 'every row as placed'}")
    else:
        report.item("sram list", False, "no file")

    # NETLISTS
    netlists = {}
    for name in (f"{design}.v", f"{design}.pg.v"):
        path = view(name)
        if not os.path.isfile(path):
            report.item(f"netlist {name}", False, "no file")
            continue
        module, ports, instances, ended = read_netlist(path)
        buses = {re.sub(r"\[\d+\]$", "", port) for port in def_pins}
        wanted = buses if name.endswith(".pg.v") else {re.sub(r"\[\d+\]$", "", port) for port in signal_ports}
        netlists[name] = instances
        report.item(f"netlist {name}", module == design and ended and ports == wanted and instances > 0,
                    f"module {module}, {len(ports)} port names of {len(wanted)}, {instances} instances, "
                    f"{'complete' if ended else 'no endmodule'}")
    if len(netlists) == 2:
        full, logical = netlists[f"{design}.pg.v"], netlists[f"{design}.v"]
        report.item("netlist instances", full == declared and 0 < logical < full,
                    f"{full} with supplies and fill against {declared} in the DEF, {logical} without fill")

    # SPEF
    spef = {}
    for corner in args.corners:
        path = view(f"{design}_{corner}.spef")
        if not os.path.isfile(path):
            report.item(f"spef {corner}", False, "no file")
            continue
        spef_design, unit, nets, last = read_parasitics(path)
        spef[corner] = (unit, nets)
        report.item(f"spef {corner}", spef_design == design and unit and nets > 0 and last == "*END",
                    f"design {spef_design}, C_UNIT {unit} pF, {nets} nets, ends {last[:20]!r}")
    if len(spef) == len(args.corners) == 3:
        units_ordered = spef["fast"][0] < spef["typical"][0] < spef["slow"][0]
        nets_equal = len({nets for _, nets in spef.values()}) == 1
        report.item("spef corners", units_ordered and nets_equal,
                    f"capacitance units {[spef[corner][0] for corner in ('fast', 'typical', 'slow')]}, "
                    f"nets {[spef[corner][1] for corner in ('fast', 'typical', 'slow')]}")

    # SDC
    # The handed-off SDC is plain: nothing sourced, no Tcl variable or list expansion, and every
    # port budget on a written reference pin.
    for mode, corner in [(mode, corner) for mode in args.modes for corner in args.corners]:
        path = view(f"{mode}_{corner}.sdc")
        if not os.path.isfile(path):
            report.item(f"sdc {mode} {corner}", False, "no file")
            continue
        with open(path) as constraints:
            text = constraints.read()
        sourced = re.findall(r"^\s*source\s.*$", text, flags=re.M)
        tcl = re.findall(r"(?:^|[\s\[\"])\$[A-Za-z_:{]|\{\*\}|^\s*(?:set|if|foreach|proc)\s", text, flags=re.M)
        budgets = re.findall(r"^set_(?:input|output)_delay\s.*$", text, flags=re.M)
        unreferenced = [line for line in budgets if "-reference_pin" not in line]
        report.item(f"sdc {mode} {corner}", "create_clock" in text and not sourced and not tcl and budgets and not unreferenced,
                    f"{text.count(chr(10))} lines, {text.count('create_clock')} clocks, {len(budgets)} port budgets "
                    f"({len(unreferenced)} without a reference pin), sourced {sourced[:2]}, Tcl {tcl[:3]}")
    if os.path.isfile(args.views_sdc) and os.path.isfile(args.flat_sdc):
        with open(args.views_sdc) as constraints:
            stripped = constraints.read().splitlines()
        with open(args.flat_sdc) as constraints:
            signed_off = constraints.read().splitlines()
        drivers = [line for line in signed_off if re.match(r"\s*set_driving_cell\s", line)]
        kept = [line for line in signed_off if line not in drivers]
        report.item("sdc for the views", stripped == kept and not any("set_driving_cell" in line for line in stripped),
                    f"{len(drivers)} set_driving_cell lines left out, the rest "
                    f"{'as signed off' if stripped == kept else 'unlike the signed-off SDC'}")
    else:
        report.item("sdc for the views", False, f"no {args.views_sdc} or {args.flat_sdc}")

    # GDS
    path = view(f"{design}.gds")
    if os.path.isfile(path) and os.path.isfile(args.gds):
        report.item("gds", sha256(path) == sha256(args.gds), f"copy of {args.gds}")
    else:
        report.item("gds", False, "no file")

    return finish(report, args.report)


def finish(report, path):
    verdict = f"{'FAIL' if report.failures else 'PASS'} {report.failures} of {len(report.lines)} items failed"
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as output:
        output.write("\n".join(report.lines + ["", verdict]) + "\n")
    print("\n".join(report.lines + [verdict]))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
