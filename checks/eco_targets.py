#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?(?:\s+\+\s+(PLACED|FIXED|COVER|UNPLACED|FIRM|LOCKED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?)?")
CLOCK_PORTS = ("clk", "pclk")


def read_masters(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "outputs": set()}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", name]:
                    name = None
    return masters


def read_layout(path):
    """Components with master and place, and each net's connections, from a DEF."""
    components = {}
    nets = {}
    section = None
    declared = {}
    header = None
    with open(path) as layout:
        for line in layout:
            if section is None:
                words = line.split()
                if words and words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue
            if line.startswith("END "):
                section = None
                header = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    if status is None:
                        sys.exit(f"{path}: unread component line: {line.rstrip()}")
                    place = (int(x), int(y), orient) if x is not None else None
                    components[name] = (master, status, place)
                elif line.strip().startswith("-"):
                    sys.exit(f"{path}: unread component line: {line.rstrip()}")
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                header = nets.setdefault(name, [])
                text = stripped[2 + len(name) + 1:]
            elif header is not None:
                text = stripped
            else:
                continue
            end = min([index for index in (text.find(" + "), text.find("+ "), text.find(";")) if index >= 0],
                      default=-1)
            body = text if end < 0 else text[:end]
            header.extend(CONNECTION.findall(body))
            if end >= 0:
                header = None
    for section, count in declared.items():
        found = len(components) if section == "COMPONENTS" else len(nets)
        if found != count:
            sys.exit(f"{path}: {found} {section.lower()} read, {count} declared")
    if "COMPONENTS" not in declared or "NETS" not in declared:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    return components, nets


def passes_clock(master):
    return re.match(r"^sg13g2_(buf|inv)_|^sg13g2_s?lgcp_", master) is not None


def clock_tree(components, nets, masters):
    """Cells that pass the clock on from the clock ports, and the sink pins that the clock reaches."""
    pins_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of.setdefault(inst, []).append((pin, net))
    work = [net for net, connections in nets.items()
            if any(inst == "PIN" and pin in CLOCK_PORTS for inst, pin in connections)]
    seen = set()
    cells = set()
    sinks = set()
    while work:
        net = work.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in nets[net]:
            if inst == "PIN":
                continue
            master = components[inst][0]
            outputs = masters.get(master, {"outputs": set()})["outputs"]
            if pin in outputs:
                continue
            if not passes_clock(master) or ("lgcp" in master and pin != "CLK"):
                sinks.add(f"{inst}/{pin}")
                continue
            cells.add(inst)
            for other, other_net in pins_of.get(inst, []):
                if other in outputs:
                    work.append(other_net)
    return cells, sinks


def read_setup(path):
    """The worst setup slack of a report from checks/eco_setup.tcl, with its constraints line."""
    if not os.path.isfile(path):
        return None, f"no setup report {path}"
    constraints = None
    slack = None
    with open(path) as report:
        for line in report:
            if line.startswith("constraints "):
                constraints = line.split(None, 1)[1].strip()
            match = re.match(r"^worst setup (-?[0-9.]+) ns", line)
            if match:
                slack = float(match.group(1))
    if constraints is None or slack is None:
        return None, f"{path}: no constraints or worst setup line"
    return (constraints, slack), None


def main():
    parser = argparse.ArgumentParser(description="ECO targets of a layout against its routed base.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--change-limit-pct", type=float, default=3.0)
    parser.add_argument("--hold-limit-pct", type=float, default=2.0)
    parser.add_argument("--setup-report", nargs="+", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()

    masters = read_masters(args.lef)
    base, base_nets = read_layout(args.base_def)
    eco, eco_nets = read_layout(args.eco_def)
    failures = []
    lines = [f"base {args.base_def}", f"eco {args.eco_def}", ""]

    def kind(master):
        return (masters.get(master) or {}).get("class") or ""

    for name in sorted({master for master, _, _ in list(base.values()) + list(eco.values())} - set(masters)):
        failures.append(f"master {name} has no LEF")

    # ADDED AND MOVED
    # Fill is placed anew by every run and is not counted.
    base_cells = {name: cell for name, cell in base.items() if kind(cell[0]) != "CORE SPACER"}
    eco_cells = {name: cell for name, cell in eco.items() if kind(cell[0]) != "CORE SPACER"}
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    common = set(base_cells) & set(eco_cells)
    moved = sorted(name for name in common if base_cells[name][2] != eco_cells[name][2])
    resized = sorted(name for name in common if base_cells[name][0] != eco_cells[name][0])
    share = 100.0 * (len(added) + len(moved)) / max(len(base_cells), 1)
    lines.append(f"instances of the base {len(base_cells)} (no fill)")
    lines.append(f"added {len(added)}, moved {len(moved)}, resized {len(resized)}, removed {len(removed)}")
    lines.append(f"added or moved {share:.3f}% of the base's instances, limit {args.change_limit_pct}%")
    if share >= args.change_limit_pct:
        failures.append(f"{len(added)} added and {len(moved)} moved instances are {share:.3f}% of the base's, "
                        f"limit {args.change_limit_pct}%")

    # HOLD BUFFERS
    hold = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "hold_buffers.py"),
                           "--def", args.eco_def, "--lef", *args.lef, "--limit-pct", str(args.hold_limit_pct)],
                          capture_output=True, text=True)
    hold_lines = [line for line in hold.stdout.splitlines() if line.startswith("hold buffers")]
    lines += hold_lines or ["hold buffers: no figure"]
    if hold.returncode != 0 or not hold_lines:
        reasons = [line.strip() for line in hold.stdout.splitlines() if line.startswith("  ")]
        reasons += hold.stderr.splitlines()
        failures.append("hold buffers: " + ("; ".join(reasons) or f"exit {hold.returncode}"))

    # MACROS
    base_macros = {name: cell for name, cell in base.items() if kind(cell[0]) == "BLOCK"}
    eco_macros = {name: cell for name, cell in eco.items() if kind(cell[0]) == "BLOCK"}
    lines.append(f"macros {len(base_macros)} in the base, {len(eco_macros)} in the ECO")
    if not base_macros:
        failures.append("no macro in the base")
    for name in sorted(set(base_macros) | set(eco_macros)):
        before = base_macros.get(name)
        after = eco_macros.get(name)
        if before is None or after is None:
            failures.append(f"macro {name} {'added' if before is None else 'removed'}")
        elif before[0] != after[0]:
            failures.append(f"macro {name} resized from {before[0]} to {after[0]}")
        elif before[1:] != after[1:]:
            failures.append(f"macro {name} moved from {before[1:]} to {after[1:]}")

    # CLOCK TREE
    base_tree, base_sinks = clock_tree(base, base_nets, masters)
    eco_tree, eco_sinks = clock_tree(eco, eco_nets, masters)
    lines.append(f"clock tree cells {len(base_tree)} in the base, {len(eco_tree)} in the ECO; "
                 f"sinks {len(base_sinks)} and {len(eco_sinks)}")
    if not base_tree or not base_sinks:
        failures.append("no clock tree found in the base")
    tree_changes = []
    for name in sorted(base_tree | eco_tree):
        before = base.get(name) if name in base_tree else None
        after = eco.get(name) if name in eco_tree else None
        if before is None:
            tree_changes.append(f"clock tree cell {name} added")
        elif after is None:
            tree_changes.append(f"clock tree cell {name} removed")
        elif before[0] != after[0]:
            tree_changes.append(f"clock tree cell {name} resized from {before[0]} to {after[0]}")
        elif before[2] != after[2]:
            tree_changes.append(f"clock tree cell {name} moved from {before[2]} to {after[2]}")
    for pin in sorted(base_sinks ^ eco_sinks):
        tree_changes.append(f"clock sink {pin} {'added' if pin in eco_sinks else 'removed'}")
    failures += tree_changes

    # SETUP
    for path in args.setup_report:
        result, error = read_setup(path)
        if error:
            failures.append(error)
            continue
        constraints, slack = result
        lines.append(f"setup {slack:.3f} ns, {constraints}")
        if slack < 0.0:
            failures.append(f"setup slack {slack:.3f} ns with {constraints}")

    lines.append("")
    lines.append(f"FAIL {len(failures)} items" if failures else "PASS")
    lines += [f"  {failure}" for failure in failures[:50]]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
