#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import DefError, inputs_of, outputs_of, read_def, read_masters  # noqa: E402

TARGETS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_targets.py")
SPARE = "spare_"
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
SITE_WIDTH = 480


class Case:
    """A bad copy of the ECO's DEF: component lines replaced, added or dropped, and net statements edited."""

    def __init__(self, name, expected):
        self.name = name
        self.expected = expected
        self.components = {}
        self.added = []
        self.nets = {}

    def component_delta(self):
        return len(self.added) - sum(1 for line in self.components.values() if line is None)


def run_targets(args, layout, reports, report):
    return subprocess.run([sys.executable, TARGETS, "--base-def", args.base_def, "--eco-def", layout,
                           "--lef", *args.lef, "--setup-report", *reports, "--report", report,
                           "--detour-limit-um", str(args.detour_limit_um)],
                          capture_output=True, text=True)


def failure_lines(result):
    """The failures listed under the target check's closing FAIL line, else its last error line."""
    lines = result.stdout.splitlines()
    heads = [index for index, line in enumerate(lines) if line.startswith("FAIL ")]
    listed = [line.strip() for line in lines[heads[-1] + 1:]] if heads else []
    return listed or result.stderr.strip().splitlines()[-1:]


def write_copies(source, cases, work):
    """Writes every bad copy in one pass over the ECO's DEF."""
    handles = {case.name: open(os.path.join(work, f"{case.name}.def"), "w") for case in cases}
    edited = set().union(*(case.nets for case in cases))
    section = None
    stanza = []
    with open(source) as layout:
        for line in layout:
            if section == "NETS" and (stanza or (line.lstrip().startswith("- ") and line.split()[1] in edited)):
                stanza.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                name = stanza[0].split()[1]
                for case in cases:
                    edit = case.nets.get(name)
                    handles[case.name].write("".join(edit(stanza) if edit else stanza))
                stanza = []
                continue
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                for case in cases:
                    handles[case.name].write(f"COMPONENTS {int(words[1]) + case.component_delta()} ;\n")
                continue
            if words[:1] == ["NETS"]:
                section = "NETS"
            elif words[:1] == ["END"]:
                if section == "COMPONENTS":
                    for case in cases:
                        handles[case.name].write("".join(case.added))
                section = None
            elif section == "COMPONENTS" and len(words) > 1:
                for case in cases:
                    if words[1] in case.components:
                        replaced = case.components[words[1]]
                        handles[case.name].write(replaced or "")
                    else:
                        handles[case.name].write(line)
                continue
            for handle in handles.values():
                handle.write(line)
    for handle in handles.values():
        handle.close()
    if stanza:
        raise DefError(f"{source}: NETS ends inside a statement")


def swap_member(name, member):
    """Edit that takes a member out of a net's connections."""
    text = f"( {member[0]} {member[1]} )"

    def edit(stanza):
        joined = "".join(stanza)
        if text not in joined:
            raise DefError(f"no {text} in net {name}")
        return [joined.replace(text, "", 1)]
    return edit


def join_member(member):
    """Edit that adds a member at the head of a net's connections."""
    def edit(stanza):
        words = stanza[0].rstrip("\n").split(" ")
        index = words.index("-") + 2
        words[index:index] = [f"( {member[0]} {member[1]} )"]
        return [" ".join(words) + "\n"] + stanza[1:]
    return edit


def strip_wiring(stanza):
    """Edit that drops every wire statement of a net."""
    kept = []
    for line in stanza:
        stripped = line.strip()
        if stripped.startswith("NEW ") or re.match(r"^\+ (ROUTED|FIXED|COVER)\b", stripped):
            continue
        kept.append(line)
    kept.append("      ;\n")
    return kept


def add_detour(point, length):
    """Edit that adds a wire out and back along Metal3 from a point of the net."""
    x, y = point

    def edit(stanza):
        last = stanza[-1].rstrip()
        if not last.endswith(";"):
            raise DefError("net statement without ';'")
        return stanza[:-1] + [last[:-1].rstrip() + "\n",
                              f"      NEW Metal3 ( {x} {y} ) ( {x + length} * )\n",
                              f"      NEW Metal3 ( {x + length} {y} ) ( {x} * ) ;\n"]
    return edit


def main():
    parser = argparse.ArgumentParser(description="Runs the ECO target check on bad copies of a layout.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup-report", nargs="+", required=True)
    parser.add_argument("--detour-limit-um", type=float, default=150.0)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # GOOD PAIR
    # The good pair must pass, or no bad copy shows anything.
    missing = [path for path in [args.base_def, args.eco_def, *args.lef, *args.setup_report]
               if not os.path.isfile(path)]
    if missing:
        print(f"no good pair: missing {', '.join(missing)}")
        return 1
    good = subprocess.Popen([sys.executable, TARGETS, "--base-def", args.base_def, "--eco-def", args.eco_def,
                             "--lef", *args.lef, "--setup-report", *args.setup_report,
                             "--report", os.path.join(args.work, "unchanged.rpt"),
                             "--detour-limit-um", str(args.detour_limit_um)],
                            stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    try:
        masters = read_masters(args.lef)
        base = read_def(args.base_def)
        eco = read_def(args.eco_def, keep_wires=lambda name, members:
                       base["nets"].get(name, (None,))[0] != members)
    except (OSError, DefError, ValueError) as error:
        good.kill()
        print(f"no good pair: {error}")
        return 1
    stdout, stderr = good.communicate()
    good_result = subprocess.CompletedProcess(good.args, good.returncode, stdout, stderr)
    if good.returncode != 0:
        print(f"unchanged: fails: {'; '.join(failure_lines(good_result)[:3])}")
        print("no good pair: the good pair fails the target check, so no bad copy was made")
        return 1
    print("unchanged: passes as it must")

    # TARGETS OF THE EDITS
    components = eco["components"]
    nets = eco["nets"]
    logic = sorted(name for name, cell in components.items()
                   if (masters[cell[0]]["class"] or "") == "CORE" and not name.startswith(SPARE)
                   and cell[2] is not None and cell[2][2] in ("N", "FS"))
    fills = sorted(name for name, cell in components.items() if re.match(r"^sg13g2_fill_(1|2|4|8)$", cell[0]))
    resizable = [name for name in logic if re.match(r"^sg13g2_\w+_1$", components[name][0])
                 and components[name][0][:-1] + "2" in masters]
    ties = {name for name, cell in components.items() if name.startswith(SPARE) and cell[0] in TIES}
    tie_nets_base = {net for net, (members, _, _) in base["nets"].items()
                     if any(instance in ties for instance, _ in members)}
    base_net_of = {}
    eco_net_of = {}
    for layout, table in ((base, base_net_of), (eco, eco_net_of)):
        for net, (members, _, _) in layout["nets"].items():
            for member in members:
                if member[0].startswith(SPARE):
                    table[member] = net
    tied = None
    for name in sorted(components):
        if not name.startswith(SPARE) or name in ties:
            continue
        master = masters[components[name][0]]
        if not any((name, pin) in eco_net_of for pin in outputs_of(master)):
            continue
        for pin in inputs_of(master):
            now = eco_net_of.get((name, pin))
            before = base_net_of.get((name, pin))
            if now and before in tie_nets_base and before in nets and now not in tie_nets_base:
                tied = (name, pin, now, before)
                break
        if tied:
            break
    changed = sorted(name for name, (members, _, count) in nets.items()
                     if base["nets"].get(name, (None,))[0] != members and len(members) >= 2 and count)
    if not logic or not fills or not resizable or not tied or not changed:
        print("no good pair: the ECO has no "
              + ", ".join(label for label, found in (("logic cell", logic), ("fill", fills),
                                                     ("cell to resize", resizable), ("used spare", tied),
                                                     ("changed routed net", changed)) if not found))
        return 1

    # BAD COPIES
    cases = []

    def component_line(name, master=None, dx=0, orient=None):
        cell = components[name]
        x, y, place_orient = cell[2]
        return (f"    - {name} {master or cell[0]} + {cell[1]} ( {x + dx} {y} ) "
                f"{orient or place_orient} ;\n")

    case = Case("cell_moved", "components moved")
    case.components[logic[0]] = component_line(logic[0], dx=SITE_WIDTH)
    cases.append(case)

    case = Case("cell_added", "components added")
    case.added.append(component_line(logic[1]).replace(f"- {logic[1]} ", "- eco_bad_added ", 1))
    cases.append(case)

    case = Case("fill_removed", "components removed 1 (fill 1)")
    case.components[fills[len(fills) // 2]] = None
    cases.append(case)

    case = Case("cell_resized", "components resized")
    resized = resizable[len(resizable) // 2]
    case.components[resized] = component_line(resized, master=components[resized][0][:-1] + "2")
    cases.append(case)

    case = Case("cell_reoriented", "components re-oriented")
    turned = logic[len(logic) // 3]
    case.components[turned] = component_line(turned, orient={"N": "FN", "FS": "S"}[components[turned][2][2]])
    cases.append(case)

    spare, pin, now, before = tied
    case = Case("spare_still_tied", f"used spare {spare} input {pin} still on tie net")
    case.nets[now] = swap_member(now, (spare, pin))
    case.nets[before] = join_member((spare, pin))
    cases.append(case)

    # An unrouted net that a new ECO net stands for is the likelier fault, so take one if there is.
    fresh = [name for name in changed if name not in base["nets"]] or changed
    case = Case("net_unrouted", f"changed nets unrouted 1: {fresh[0]}")
    case.nets[fresh[0]] = strip_wiring
    cases.append(case)

    detoured = ([name for name in fresh if name != fresh[0]] or changed)[-1]
    first = re.search(r"\(\s*(-?\d+)\s+(-?\d+)", eco["wires"][detoured][0])
    point = (int(first.group(1)), int(first.group(2)))
    direction = 1 if point[0] < (eco["die"][0] + eco["die"][2]) / 2 else -1
    case = Case("detour_over_limit", f"on net {detoured}, limit")
    case.nets[detoured] = add_detour(point, direction * int(args.detour_limit_um * eco["units"]))
    cases.append(case)

    try:
        write_copies(args.eco_def, cases, args.work)
    except DefError as error:
        print(f"no bad copy made: {error}")
        return 1

    # Each run: name, DEF, setup reports, the failure that must be printed.
    runs = [(case.name, os.path.join(args.work, f"{case.name}.def"), args.setup_report, case.expected)
            for case in cases]
    negative = os.path.join(args.work, "setup_negative.rpt")
    with open(args.setup_report[0]) as report, open(negative, "w") as copy:
        copy.write(re.sub(r"^worst setup -?[0-9.]+ ns", "worst setup -0.012 ns", report.read(), flags=re.M))
    runs.append(("setup_negative", args.eco_def, [negative] + args.setup_report[1:], "setup slack -0.012"))
    runs.append(("setup_missing", args.eco_def, [os.path.join(args.work, "missing.rpt")] + args.setup_report[1:],
                 "no setup report"))

    # RUNS
    def judge(run):
        name, layout, reports, expected = run
        result = run_targets(args, layout, reports, os.path.join(args.work, f"{name}.rpt"))
        if layout != args.eco_def:
            os.remove(layout)
        failures = failure_lines(result)
        hits = [line for line in failures if expected in line]
        if result.returncode == 1 and hits:
            return name, True, f"fails as it must: {hits[0]}"
        return name, False, f"exit {result.returncode} without '{expected}': {'; '.join(failures[:3])}"

    with ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        verdicts = list(pool.map(judge, runs))
    blind = []
    for name, good, verdict in verdicts:
        print(f"{name}: {verdict}")
        if not good:
            blind.append(name)

    print(f"bad inputs: {len(runs) - len(blind)} of {len(runs)} failed as they must"
          + (f"; wrong: {', '.join(blind)}" if blind else ""))
    print("FAIL" if blind else "PASS")
    return 1 if blind else 0


if __name__ == "__main__":
    sys.exit(main())
