#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_def import DefError, inputs_of, outputs_of, place_point, read_def, read_masters, wire_length  # noqa: E402

SPARE = "spare_"
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
FILL = re.compile(r"^sg13g2_fill_(1|2|4|8)$")
COLUMNS = 10
ROWS = 6
SHOWN = 5


def names(items, key=None):
    items = sorted(items, key=key)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(items[:SHOWN]) + more


def counts(items):
    tally = {}
    for item in items:
        tally[item] = tally.get(item, 0) + 1
    return ", ".join(f"{key} {value}" for key, value in sorted(tally.items())) or "none"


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


def finish(lines, failures, path):
    lines.append("")
    lines.append(f"FAIL {len(failures)} items" if failures else "PASS")
    lines += [f"  {failure}" for failure in failures[:50]]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if path:
        with open(path, "w") as report:
            report.write(text)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Metal-only ECO targets of a layout against its routed base.")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup-report", nargs="+", required=True)
    parser.add_argument("--detour-limit-um", type=float, default=150.0)
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = [f"base {args.base_def}", f"eco {args.eco_def}"]
    failures = []
    try:
        masters = read_masters(args.lef)
        base = read_def(args.base_def)
        base_nets = base["nets"]
        eco = read_def(args.eco_def, keep_wires=lambda name, members: base_nets.get(name, (None,))[0] != members)
    except (OSError, DefError, ValueError, IndexError) as error:
        failures.append(f"cannot read the inputs: {error}")
        return finish(lines, failures, args.report)
    units = eco["units"]
    components = eco["components"]
    eco_nets = eco["nets"]

    unknown = sorted({cell[0] for cell in list(base["components"].values()) + list(components.values())}
                     - set(masters))
    if unknown:
        failures.append(f"masters without LEF {len(unknown)}: {names(unknown)}")

    # COMPONENTS
    # Every component, fill included, must keep its name, master, place and orientation.
    before = base["components"]
    added = set(components) - set(before)
    removed = set(before) - set(components)
    common = set(before) & set(components)
    moved = {name for name in common
             if (before[name][2] or (None,) * 3)[:2] != (components[name][2] or (None,) * 3)[:2]}
    turned = {name for name in common
              if (before[name][2] or (None,) * 3)[2] != (components[name][2] or (None,) * 3)[2]}
    resized = {name for name in common if before[name][0] != components[name][0]}
    status = {name for name in common if before[name][1] != components[name][1]}

    def cells_first(name):
        return (name in before and FILL.match(before[name][0]) is not None, name)

    def fill(group, layout):
        return sum(1 for name in group if FILL.match(layout[name][0]))

    lines.append("")
    lines.append("COMPONENTS")
    lines.append(f"base {len(before)} (fill {fill(before, before)}), ECO {len(components)} "
                 f"(fill {fill(components, components)})")
    for label, group, layout in (("added", added, components), ("removed", removed, before),
                                 ("moved", moved, components), ("re-oriented", turned, components),
                                 ("resized", resized, components)):
        lines.append(f"{label} {len(group)} (fill {fill(group, layout)})"
                     + (f": {names(group, cells_first)}" if group else ""))
        if group:
            failures.append(f"components {label} {len(group)} (fill {fill(group, layout)}): "
                            f"{names(group, cells_first)}")
    if status:
        lines.append(f"placement status changed {len(status)}: {names(status)}")

    # SPARE CELLS
    x0, y0, x1, y1 = (value / units for value in eco["die"])

    def region(name):
        place = components[name][2]
        if place is None:
            return "unplaced"
        column = min(COLUMNS - 1, max(0, int((place[0] / units - x0) / ((x1 - x0) / COLUMNS))))
        row = min(ROWS - 1, max(0, int((place[1] / units - y0) / ((y1 - y0) / ROWS))))
        return f"{chr(ord('A') + column)}{row + 1}"

    def master_of(name):
        return masters.get(components.get(name, ("",))[0])

    ties = {name for name in components if name.startswith(SPARE) and components[name][0] in TIES}
    spares = {name for name in components
              if name.startswith(SPARE) and name not in ties and master_of(name) is not None}
    pins_of = {}
    tie_nets = set()
    for net, (members, _, _) in eco_nets.items():
        for instance, pin in members:
            if instance in spares:
                pins_of.setdefault(instance, {})[pin] = net
            elif instance in ties and pin in outputs_of(master_of(instance)):
                tie_nets.add(net)

    def role(instance, pin):
        """driver, load or other, for a net member."""
        if instance == "PIN":
            direction = eco["ports"].get(pin, ("",))[0]
            return {"INPUT": "driver", "OUTPUT": "load"}.get(direction, "other")
        record = (master_of(instance) or {"pins": {}})["pins"].get(pin)
        if record is None:
            return "other"
        return {"OUTPUT": "driver", "INPUT": "load", "INOUT": "load"}.get(record["direction"], "other")

    used = set()
    for name in sorted(spares):
        master = master_of(name)
        nets = pins_of.get(name, {})
        outputs = [pin for pin in outputs_of(master) if pin in nets]
        if not outputs:
            for pin in inputs_of(master):
                if nets.get(pin) not in tie_nets:
                    where = f"on net {nets[pin]}" if pin in nets else "open"
                    failures.append(f"unused spare {name} input {pin} {where}, not on a tie net")
            continue
        used.add(name)
        for pin in inputs_of(master):
            if pin not in nets:
                failures.append(f"used spare {name} input {pin} open")
            elif nets[pin] in tie_nets:
                failures.append(f"used spare {name} input {pin} still on tie net {nets[pin]}")
        loads = 0
        for pin in outputs:
            members = eco_nets[nets[pin]][0] - {(name, pin)}
            loads += sum(1 for member in members if role(*member) == "load")
            drivers = [f"{instance}/{other}" for instance, other in members if role(instance, other) == "driver"]
            if drivers:
                failures.append(f"used spare {name} output {pin} shares net {nets[pin]} with {names(drivers)}")
        if loads == 0:
            failures.append(f"used spare {name} drives no load")

    left = spares - used
    lines.append("")
    lines.append("SPARE CELLS")
    lines.append(f"spare gates {len(spares)}, tie cells {len(ties)}, tie nets {len(tie_nets)}; "
                 f"used {len(used)}, left {len(left)}")
    lines.append(f"used by kind: {counts(components[name][0] for name in used)}")
    lines.append(f"used by region: {counts(region(name) for name in used)}")
    lines.append(f"left by kind: {counts(components[name][0] for name in left)}")
    lines.append("left (used) by region, north at the top:")
    lines.append("    " + "".join(f"{chr(ord('A') + column):>8}" for column in range(COLUMNS)))
    regions_left = [region(name) for name in left]
    regions_used = [region(name) for name in used]
    for row in reversed(range(ROWS)):
        cells = []
        for column in range(COLUMNS):
            tile = f"{chr(ord('A') + column)}{row + 1}"
            cells.append(f"{regions_left.count(tile):>4} ({regions_used.count(tile)})")
        lines.append(f"{row + 1:>4}" + "".join(f"{cell:>8}" for cell in cells))
    if not spares:
        failures.append("no spare cells in the base")
    if not ties:
        failures.append("no spare tie cells in the base")

    # NETS
    # Nets are compared by name, members as sets of instance and pin (PIN for a port).
    changed = {name for name in set(base_nets) | set(eco_nets)
               if base_nets.get(name, (None,))[0] != eco_nets.get(name, (None,))[0]}
    rerouted = {name for name in set(base_nets) | set(eco_nets)
                if base_nets.get(name, (None, None))[1] != eco_nets.get(name, (None, None))[1]}
    unrouted = {name for name in changed if name in eco_nets
                and len(eco_nets[name][0]) >= 2 and eco_nets[name][2] == 0}
    lines.append("")
    lines.append("NETS")
    lines.append(f"nets {len(base_nets)} in the base, {len(eco_nets)} in the ECO")
    lines.append(f"changed {len(changed)} (new {len(changed - set(base_nets))}, "
                 f"gone {len(changed - set(eco_nets))})" + (f": {names(changed)}" if changed else ""))
    lines.append(f"rerouted {len(rerouted)}: changed {len(rerouted & changed)}, "
                 f"others the router touched {len(rerouted - changed)}"
                 + (f" ({names(rerouted - changed)})" if rerouted - changed else ""))
    if unrouted:
        failures.append(f"changed nets unrouted {len(unrouted)}: {names(unrouted)}")

    # DETOUR
    # Pins sit at their LEF shapes' centre; a pin without shapes is taken at its instance's origin.
    detours = []
    origins = 0
    for name in sorted(changed - unrouted):
        if name not in eco_nets or len(eco_nets[name][0]) < 2:
            continue
        points = []
        for instance, pin in eco_nets[name][0]:
            if instance == "PIN":
                point = eco["ports"].get(pin, (None, None))[1]
            elif instance not in components or components[instance][2] is None:
                point = None
            else:
                master = master_of(instance)
                record = master["pins"].get(pin) if master else None
                if record and record["centre"] and master["size"]:
                    point = place_point(components[instance][2], [value * units for value in master["size"]],
                                        [value * units for value in record["centre"]])
                else:
                    point = components[instance][2][:2]
                    origins += 1
            if point is None:
                failures.append(f"net {name} member {instance}/{pin} has no place")
                continue
            points.append(point)
        if not points:
            continue
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        try:
            length = wire_length(eco["wires"][name]) / units
        except (DefError, ValueError) as error:
            failures.append(f"net {name}: {error}")
            continue
        span = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        detours.append((length - span, name, length, span))
    detours.sort(reverse=True)
    lines.append("")
    lines.append("DETOUR")
    lines.append(f"routed length less pin half-perimeter, changed nets {len(detours)}, "
                 f"limit {args.detour_limit_um:g} um" + (f"; {origins} pins at their origin" if origins else ""))
    for detour, name, length, span in detours[:SHOWN]:
        lines.append(f"  {round(detour, 1) + 0.0:9.1f} um  {name} "
                     f"(wire {length:.1f} um, half-perimeter {span:.1f} um)")
    if detours and detours[0][0] > args.detour_limit_um:
        failures.append(f"longest detour {detours[0][0]:.1f} um on net {detours[0][1]}, "
                        f"limit {args.detour_limit_um:g} um")

    # SETUP
    lines.append("")
    lines.append("SETUP")
    for path in args.setup_report:
        result, error = read_setup(path)
        if error:
            failures.append(error)
            continue
        constraints, slack = result
        lines.append(f"setup {slack:.3f} ns, {constraints}")
        if slack < 0.0:
            failures.append(f"setup slack {slack:.3f} ns with {constraints}")

    return finish(lines, failures, args.report)


if __name__ == "__main__":
    sys.exit(main())
