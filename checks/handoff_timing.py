#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

BOUND = 0.010

# EXPLAINED DIFFERENCES
# Each cause gives, per arc, the share of model minus sign-off that it accounts for. An arc passes
# when the difference left after some set of its causes is within the bound.
CAUSES = {
    "uncertainty": "the model leaves the SDC's clock uncertainty to the chip",
    "derate": "clock-to-output arcs written without the 5% derates (views before the derate scaling)",
    "extraction": "views' extraction unlike sign-off's (via resistance before the fix, capacitance after it)",
}

# Causes without a share of their own widen the bound on the arcs they name: (cause, arc, ports, bound).
WIDER = [
    ("timer", "hold", r"apb_(addr|strb)\[\d+\]", 0.035),
]
CAUSES["timer"] = ("the model's timer ranks another APB decode path worst for hold, up to 33 ps apart from "
                   "OpenSTA on the same parasitics")


# LIBERTY
def read_liberty(path):
    with open(path) as liberty:
        text = liberty.read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        variables = [name for _, name in sorted(re.findall(r"variable_(\d)\s*:\s*(\w+);", body))]
        indices = [[float(value) for value in index.split(",")]
                   for _, index in sorted(re.findall(r'index_(\d)\("([^"]*)"\)', body))]
        templates[match.group(1)] = (variables, indices)
    pins = {}
    for chunk in re.split(r'\n\s*pin\("', text)[1:]:
        name = chunk.split('"')[0]
        direction = re.search(r"direction\s*:\s*(\w+);", chunk).group(1)
        capacitance = re.search(r"^\s*capacitance\s*:\s*([-+0-9.eE]+);", chunk, re.M)
        arcs = []
        for group in re.split(r"\n\s*timing\(\)\s*\{", chunk)[1:]:
            related = re.search(r'related_pin\s*:\s*"(\w+)"', group)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{\s*values\(([^;]*)\);", group):
                rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', table.group(3))]
                tables[table.group(1)] = (table.group(2), rows)
            arcs.append({
                "related": related.group(1) if related else None,
                "type": re.search(r"timing_type\s*:\s*(\w+);", group).group(1),
                "early": "sdf_cond" in group,
                "tables": tables,
            })
        pins[name] = {"direction": direction, "arcs": arcs,
                      "capacitance": float(capacitance.group(1)) if capacitance else 0.0}
    return templates, pins


def bracket(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(index) - 2 and value > index[low + 1]:
        low += 1
    return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])


def lookup(templates, table, point):
    name, rows = table
    if name == "scalar":
        return rows[0][0]
    variables, indices = templates[name]
    if len(indices) == 1:
        low, high, share = bracket(indices[0], point[variables[0]])
        return rows[0][low] + (rows[0][high] - rows[0][low]) * share
    low, high, share = bracket(indices[0], point[variables[0]])
    left, right, part = bracket(indices[1], point[variables[1]])
    first = rows[low][left] + (rows[low][right] - rows[low][left]) * part
    second = rows[high][left] + (rows[high][right] - rows[high][left]) * part
    return first + (second - first) * share


# SIGN-OFF TABLES
def read_table(path):
    facts = {"port": {}, "clock": {}, "rows": {}, "bounds": []}
    ended = False
    with open(path) as table:
        for line in table:
            words = line.rstrip("\n").split("\t")
            if words[0] == "port":
                facts["port"][words[1]] = float(words[3])
            elif words[0] == "clock":
                facts["clock"][words[1]] = float(words[3])
            elif words[0] in ("signoff", "flat") and words[2] == "bound":
                facts["bounds"].append(words)
            elif words[0] in ("signoff", "flat"):
                facts["rows"][tuple(words[:5])] = words[5:]
            elif words[0] == "end":
                ended = True
    if not ended:
        sys.exit(f"{path}: incomplete")
    return facts


def sdc_value(text, word):
    """A figure of the SDC, or the grade setting that it names ($hold_uncertainty and the like): the
    grade's variable from the environment (MUSCARI_NAME) if set, else the SDC's own 'set' line."""
    if not word.startswith("$"):
        return float(word)
    name = word[1:]
    if f"MUSCARI_{name.upper()}" in os.environ:
        return float(os.environ[f"MUSCARI_{name.upper()}"])
    return float(re.search(rf"^\s*set\s+{re.escape(name)}\s+(\S+)\s*$", text, re.M).group(1))


def read_sdc(path):
    with open(path) as sdc:
        text = sdc.read()
    facts = {"load": sdc_value(text, re.search(r"^\s*set_load\s+(\S+)", text, re.M).group(1))}
    for side in ("setup", "hold"):
        facts[side] = sdc_value(text, re.search(rf"^\s*set_clock_uncertainty\s+-{side}\s+(\S+)", text, re.M).group(1))
    return facts


# COMPARISON
def arcs_of(templates, pins, signoff, load):
    """Yields (port, kind, clock, edge, side, model figure) for every arc the sign-off rows can meet."""
    for port, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            clock = arc["related"]
            if arc["type"] in ("setup_rising", "hold_rising"):
                kind, side = arc["type"].split("_")[0], "max" if arc["type"] == "setup_rising" else "min"
                point = {"related_pin_transition": signoff["clock"].get(clock, 0.0),
                         "constrained_pin_transition": signoff["port"].get(port, 0.0)}
                tables = (("rise_constraint", "rise"), ("fall_constraint", "fall"))
            elif arc["type"] == "rising_edge":
                kind, side = ("early", "min") if arc["early"] else ("late", "max")
                # The model's tables count the block's own output net, which it gives as the pin's
                # capacitance, so a timer reads them at that capacitance plus the chip's load.
                point = {"input_net_transition": signoff["clock"].get(clock, 0.0),
                         "total_output_net_capacitance": load + pin["capacitance"]}
                tables = (("cell_rise", "rise"), ("cell_fall", "fall"))
            else:
                continue
            for table, edge in tables:
                if table in arc["tables"]:
                    yield port, kind, clock, edge, side, lookup(templates, arc["tables"][table], point)


def explain(difference, shares, bound):
    """The smallest set of causes that brings the difference within the bound, and what is left."""
    choices = [names for count in range(len(shares) + 1) for names in itertools.combinations(sorted(shares), count)]
    names = min(choices, key=lambda names: (round(abs(difference - sum(shares[name] for name in names)), 4), len(names)))
    left = difference - sum(shares[name] for name in names)
    return (list(names) if abs(left) <= bound else None), left


def compare(revision, corner, args, out):
    model_path = os.path.join(args.models or os.path.join(args.build, "handoff"), revision,
                              f"{args.design}_{corner}.lib")
    sdc = read_sdc(os.path.join(args.build, "handoff", "work", revision, "func_views.sdc"))
    signoff = read_table(os.path.join(args.tables, f"{revision}_{corner}_signoff.tsv"))
    views = read_table(os.path.join(args.tables, f"{revision}_{corner}_views.tsv"))
    templates, pins = read_liberty(model_path)

    rows = []
    seen = set()
    for port, kind, clock, edge, side, model in arcs_of(templates, pins, signoff, sdc["load"]):
        key = (port, clock, edge, side)
        measured = signoff["rows"].get(("signoff",) + key)
        if measured is None:
            rows.append((port, kind, clock, edge, model, None, None, None, "no sign-off check", "INFO"))
            continue
        seen.add(key)
        figure = float(measured[0])
        difference = model - figure
        shares = {"extraction": float(views["rows"][("signoff",) + key][0]) - figure}
        if kind in ("setup", "hold"):
            shares["uncertainty"] = -sdc[kind]
        else:
            shares["derate"] = float(views["rows"][("flat",) + key][0]) - float(views["rows"][("signoff",) + key][0])
        causes, left = explain(difference, shares, args.bound)
        for cause, arc, ports, bound in WIDER:
            if causes is None and kind == arc and re.fullmatch(ports, port):
                causes, left = explain(difference, shares, bound)
                causes = None if causes is None else causes + [cause]
        status = "PASS" if causes is not None else "FAIL"
        rows.append((port, kind, clock, edge, model, figure, difference, left, ", ".join(causes or []), status))

    # Sign-off checks that the model has no arc for.
    for (view, port, clock, edge, side), measured in sorted(signoff["rows"].items()):
        if view != "signoff" or (port, clock, edge, side) in seen:
            continue
        kind = {"max": "late", "min": "early"}[side] if pins.get(port, {}).get("direction") == "output" else \
            {"max": "setup", "min": "hold"}[side]
        if any(row[:4] == (port, kind, clock, edge) for row in rows):
            continue
        rows.append((port, kind, clock, edge, None, float(measured[0]), None, None, "no model arc", "FAIL"))

    print(f"\n{revision} {corner}: {model_path}", file=out)
    print(f"{'port':16s} {'arc':6s} {'clock':5s} {'edge':4s} {'model':>8s} {'sign-off':>8s} {'diff ps':>8s} "
          f"{'left ps':>8s}  status  causes", file=out)
    for port, kind, clock, edge, model, figure, difference, left, causes, status in rows:
        def cell(value, scale=1.0, digits=3):
            return f"{value * scale:8.{digits}f}" if value is not None else f"{'-':>8s}"
        print(f"{port:16s} {kind:6s} {clock:5s} {edge:4s} {cell(model)} {cell(figure)} {cell(difference, 1000, 1)} "
              f"{cell(left, 1000, 1)}  {status:6s}  {causes}", file=out)
    for words in signoff["bounds"]:
        if words[0] == "signoff":
            print(f"bound {words[1]} {words[3]}: delay {float(words[6]):.3f} ns, required {float(words[7]):.3f} ns, "
                  f"slack {float(words[8]):.3f} ns at {words[9]}", file=out)
    return rows


def summarize(revision, corner, rows):
    worst = {}
    for row in rows:
        if row[6] is None:
            continue
        kind = row[1]
        if kind not in worst or abs(row[6]) > abs(worst[kind][6]):
            worst[kind] = row
    for kind in ("setup", "hold", "late", "early"):
        if kind in worst:
            port, _, clock, edge, model, figure, difference, left, causes, status = worst[kind]
            print(f"{revision:4s} {corner:7s} {kind:5s} {port:14s} {clock:4s} {edge:4s} model {model:7.3f} "
                  f"sign-off {figure:7.3f} diff {difference * 1000:7.1f} ps, left {left * 1000:5.1f} ps  "
                  f"{status} {causes}")


# BAD INPUT
def shift(args):
    with open(args.model) as liberty:
        text = liberty.read()
    start = text.index(f'pin("{args.port}")')
    group = re.compile(r"timing_type\s*:\s*" + args.type + r";\s*(rise_constraint|cell_rise)\(\w+\)\s*\{\s*values\(\"")
    match = group.search(text, start)
    if not match:
        sys.exit(f"{args.model}: no {args.type} arc on {args.port}")
    at = match.end()
    end = text.index('"', at)
    numbers = ",".join(f"{float(value) + args.by:.5f}" for value in text[at:end].split(","))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as copy:
        copy.write(text[:at] + numbers + text[end:])
    print(f"{args.out}: first row of the {args.type} rise table of {args.port} moved by {args.by * 1000:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description="Compares the hand-off timing models with sign-off's timing.")
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--build", required=True, help="build folder with handoff/ and the SDC of the views")
    check.add_argument("--tables", required=True, help="folder of the OpenSTA tables")
    check.add_argument("--models", help="folder of the models by revision, if not the build's handoff/")
    check.add_argument("--design", required=True)
    check.add_argument("--revisions", nargs="+", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--bound", type=float, default=BOUND)
    check.add_argument("--report", required=True)
    bad = commands.add_parser("shift")
    bad.add_argument("--model", required=True)
    bad.add_argument("--port", required=True)
    bad.add_argument("--type", required=True)
    bad.add_argument("--by", type=float, required=True)
    bad.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "shift":
        return shift(args)

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    failed = 0
    compared = 0
    with open(args.report, "w") as out:
        print(f"bound {args.bound * 1000:.0f} ps; causes:", file=out)
        for name, text in CAUSES.items():
            print(f"  {name}: {text}", file=out)
        print("worst difference per revision, corner and arc (model minus sign-off):")
        for revision in args.revisions:
            for corner in args.corners:
                rows = compare(revision, corner, args, out)
                summarize(revision, corner, rows)
                compared += sum(1 for row in rows if row[9] != "INFO")
                for row in rows:
                    if row[9] == "FAIL":
                        failed += 1
                        print(f"FAIL {revision} {corner} {row[0]} {row[1]} {row[2]} {row[3]}: {row[8] or 'unexplained'}",
                              file=out)
                        print(f"FAIL {revision} {corner} {row[0]} {row[1]} {row[2]} {row[3]}: "
                              f"{row[8] or 'unexplained'}")
        verdict = "FAIL" if failed else "PASS"
        print(f"{verdict} {failed} of {compared} arcs unexplained beyond {args.bound * 1000:.0f} ps", file=out)
    print(f"{verdict} {failed} of {compared} arcs unexplained beyond {args.bound * 1000:.0f} ps (table in {args.report})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
