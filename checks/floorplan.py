#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

UTILIZATION = 58.0
UTILIZATION_TOLERANCE = 0.5
KEEPOUT = 10.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"
CHAINS = {"clk": 16, "pclk": 1}
PIN_SIDES = {
    "west": ["sym_*"],
    "east": ["ts_*"],
    "north": ["apb_*", "irq", "pclk", "presetn"],
    "south": ["clk", "rst_n", "scan_*", "test_mode"],
}
SETTINGS = [
    "core_utilization", "macro_keepout", "signal_layer_min", "signal_layer_max", "rail_layer",
    "strap_layer_horizontal", "strap_layer_vertical", "supply_pin_layer", "strap_pitch_horizontal",
    "scan_chains_core", "scan_chains_apb", "sram_dir", "platform_dir", "sync_first_stage",
]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


def read_settings(config):
    script = f"source {{{config}}}\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return dict(line.split("\t", 1) for line in result.stdout.splitlines())


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": defaultdict(set)}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, float(x) / units, float(y) / units, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        design["pins"][unescape(name.group(1))] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "xy": (float(place.group(1)) / units, float(place.group(2)) / units) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
        design["nets"][unescape(name.group(1))] = [(unescape(inst), pin) for inst, pin in pins]

    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if special:
        for entry in special.group(1).split(";\n"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            # A segment that ends in a via name is a via on its lower layer, not a wire.
            for segment in re.split(r"\b(?:ROUTED|NEW)\b", entry)[1:]:
                words = segment.split()
                if words and words[-1].endswith(")"):
                    design["special_layers"][name.group(1)].add(words[0])
    return design


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def check_settings(settings):
    count = len(failures)
    if abs(float(settings["core_utilization"]) * 100.0 - UTILIZATION) > 1e-6:
        fail(f"core_utilization is {settings['core_utilization']}, the target is {UTILIZATION / 100}")
    if float(settings["macro_keepout"]) < KEEPOUT:
        fail(f"macro_keepout is {settings['macro_keepout']} um, the target is {KEEPOUT} um")
    low, high = settings["signal_layer_min"], settings["signal_layer_max"]
    if low not in SIGNAL_LAYERS or high not in SIGNAL_LAYERS or high != SIGNAL_LAYERS[-1]:
        fail(f"signal layers {low} to {high}, the target is Metal1 to Metal5")
    grid = {settings["rail_layer"], settings["strap_layer_horizontal"], settings["strap_layer_vertical"]}
    if grid != GRID_LAYERS:
        fail(f"grid layers {sorted(grid)}, the target is Metal1 rails, Metal5 and TopMetal1 straps")
    if settings["supply_pin_layer"] != SUPPLY_PIN_LAYER:
        fail(f"supply pins on {settings['supply_pin_layer']}, the target is {SUPPLY_PIN_LAYER}")
    if float(settings["strap_pitch_horizontal"]) >= 70.0:
        fail(f"Metal5 strap pitch {settings['strap_pitch_horizontal']} um, the target is under 70 um")
    chains = {"clk": int(settings["scan_chains_core"]), "pclk": int(settings["scan_chains_apb"])}
    if chains != CHAINS:
        fail(f"scan chain settings {chains}, the target is {CHAINS}")
    if len(failures) == count:
        passed("flow settings: 58% start, 10 um keep-outs, Metal1 to Metal5, grid on Metal5 and TopMetal1, 16 + 1 chains")


def check_utilization(report):
    figures = {}
    with open(report) as lines:
        for line in lines:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    if "utilization_pct" not in figures:
        fail(f"{report} has no utilization_pct")
        return
    value = figures["utilization_pct"]
    if abs(value - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"starting utilization {value:.2f}%, the target is {UTILIZATION}%")
    else:
        passed(f"starting utilization {value:.2f}%")


def check_keepouts(design, sizes, core):
    macros = {name: box_of(c, sizes) for name, c in design["components"].items() if c[0].startswith("RM_IHPSG13")}
    if not macros:
        fail("the layout has no SRAM macro")
        return
    count = len(failures)
    for name, box in macros.items():
        edge = min(box[0] - core[0], box[1] - core[1], core[2] - box[2], core[3] - box[3])
        if edge < KEEPOUT - 1e-6:
            fail(f"macro {name} is {edge:.2f} um from the core edge")
    names = sorted(macros)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            if gap(macros[a], macros[b]) < KEEPOUT - 1e-6:
                fail(f"macros {a} and {b} are {gap(macros[a], macros[b]):.2f} um apart")
    cells = [(name, box_of(c, sizes)) for name, c in design["components"].items()
             if c[0] in sizes and not c[0].startswith("RM_IHPSG13")]
    bins = defaultdict(list)
    for name, box in cells:
        bins[(int(box[0] // 100), int(box[1] // 100))].append((name, box))
    inside = 0
    for macro, mbox in macros.items():
        for bx in range(int((mbox[0] - KEEPOUT) // 100) - 1, int((mbox[2] + KEEPOUT) // 100) + 2):
            for by in range(int((mbox[1] - KEEPOUT) // 100) - 1, int((mbox[3] + KEEPOUT) // 100) + 2):
                for name, box in bins.get((bx, by), []):
                    if gap(box, mbox) < KEEPOUT - 1e-3:
                        inside += 1
                        if inside <= 5:
                            fail(f"cell {name} is {gap(box, mbox):.2f} um from macro {macro}")
    if inside > 5:
        fail(f"{inside} cells in all lie within a macro keep-out")
    if len(failures) == count:
        passed(f"keep-outs of {KEEPOUT} um around {len(macros)} macros and at the core edges")


def side_of(xy, die):
    x, y = xy
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design):
    count = len(failures)
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name, pin in signals.items():
        bus = re.sub(r"\[\d+\]$", "", name)
        wanted = [side for side, patterns in PIN_SIDES.items() if any(fnmatch.fnmatch(bus, p) for p in patterns)]
        if not wanted:
            fail(f"pin {name} has no side in the targets")
            continue
        if pin["xy"] is None:
            fail(f"pin {name} is not placed")
            continue
        side = side_of(pin["xy"], design["die"])
        if side != wanted[0]:
            fail(f"pin {name} is on the {side} edge, the target is {wanted[0]}")
        if pin["layer"] not in SIGNAL_LAYERS:
            fail(f"pin {name} is on {pin['layer']}, outside Metal1 to Metal5")
    supplies = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        fail("the layout has no supply pins")
    for name, pin in supplies.items():
        if pin["layer"] != SUPPLY_PIN_LAYER:
            fail(f"supply pin {name} is on {pin['layer']}, the target is {SUPPLY_PIN_LAYER}")
    if len(failures) == count:
        passed(f"{len(signals)} signal pins on their sides within Metal1 to Metal5, {len(supplies)} supply pins on {SUPPLY_PIN_LAYER}")


def check_pin_order(design, order_file):
    count = len(failures)
    wanted = defaultdict(list)
    with open(order_file) as lines:
        for line in lines:
            line = line.strip()
            if not line or line.startswith("#") or line == "edge,pin":
                continue
            edge, name = line.split(",")
            wanted[edge].append(name)
    if not wanted:
        fail(f"{order_file} lists no pin")
        return
    found = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["xy"] is None:
            continue
        edge = side_of(pin["xy"], design["die"])
        x, y = pin["xy"]
        found[edge].append((y if edge in ("west", "east") else x, name))
    for edge in sorted(set(wanted) | set(found)):
        names = [name for _, name in sorted(found[edge])]
        if names != wanted[edge]:
            first = next((i for i, (a, b) in enumerate(zip(names, wanted[edge])) if a != b), min(len(names), len(wanted[edge])))
            fail(f"{edge} edge: pin {first + 1} of {len(names)} is {names[first] if first < len(names) else 'missing'}, "
                 f"the released order has {wanted[edge][first] if first < len(wanted[edge]) else 'none'}")
    if len(failures) == count:
        passed(f"pins in the released order on all four edges ({sum(len(v) for v in wanted.values())} pins)")


def check_grid(design):
    count = len(failures)
    for net in ("VDD", "VSS"):
        layers = {layer for layer in design["special_layers"].get(net, set()) if not layer.startswith(("Via", "TopVia"))}
        if not layers:
            fail(f"supply net {net} has no wires")
        elif not {"Metal5", "TopMetal1"} <= layers or layers - GRID_LAYERS:
            fail(f"supply net {net} uses {sorted(layers)}, the target is Metal1 rails, Metal5 and TopMetal1 straps")
    if any("TopMetal2" in layers for layers in design["special_layers"].values()):
        fail("a supply wire uses TopMetal2, which belongs to the chip")
    if len(failures) == count:
        passed("grid on Metal1, Metal5 and TopMetal1, nothing on TopMetal2")


def check_orientation(design, macros):
    count = len(failures)
    comps = design["components"]
    passes = defaultdict(dict)
    for name in macros:
        match = re.match(r"gen_pass\[(\d+)\]\.", name)
        if match:
            kind = "bank_a" if "bank_a" in name else "bank_b" if "bank_b" in name else comps[name][0]
            passes[match.group(1)][kind] = name
    if not passes:
        fail("no pass macros found under gen_pass[K]")
    for index, found in sorted(passes.items()):
        if "bank_a" not in found or "bank_b" not in found:
            fail(f"pass {index} lacks a survivor bank")
            continue
        a, b = comps[found["bank_a"]], comps[found["bank_b"]]
        if a[3] != "N":
            fail(f"pass {index} bank A is {a[3]}, the target is R0 (N)")
        if b[3] != "FS":
            fail(f"pass {index} bank B is {b[3]}, the target is MX (FS)")
        if not a[2] > b[2]:
            fail(f"pass {index} bank A is not above bank B")
        for name in found.values():
            if name not in (found["bank_a"], found["bank_b"]) and comps[name][3] != "FS":
                fail(f"pass {index} macro {name} is {comps[name][3]}, the target is MX (FS) below the banks")
            if name not in (found["bank_a"], found["bank_b"]) and comps[name][2] > b[2]:
                fail(f"pass {index} macro {name} is not below bank B")
    middle = (design["die"][1] + design["die"][3]) / 2.0
    for name in macros:
        if name.startswith("gen_delay["):
            master, x, y, orient = comps[name]
            wanted = "N" if y > middle else "FS"
            if orient != wanted:
                fail(f"delay-line macro {name} is {orient}, the target is {wanted} with its pins towards the core")
        if name.startswith("gen_feedback["):
            master, x, y, orient = comps[name]
            wanted = "N" if y > middle else "FS"
            if orient != wanted:
                fail(f"reinterleaver {name} is {orient}, the target is {wanted} with its pins towards the core")
    if len(failures) == count:
        passed(f"orientation of {len(macros)} macros: bank A R0 above, bank B MX below, edge-row macros facing the core")


def trace_chains(design, settings):
    count = len(failures)
    driver = {}
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            loads[net].append((inst, pin))
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    comps = design["components"]
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN" and design["pins"].get(pin, {}).get("direction") == "INPUT":
                driver[net] = (inst, pin)
            elif inst in comps and pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_LO", "L_HI"):
                driver[net] = (inst, pin)

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = comps[source][0]
            if "slgcp" in master or "lgcp" in master:
                net = pin_net.get((source, "CLK"))
            elif re.match(r"sg13g2_(buf|inv|dlygate)", master):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    # Repair may put buffers or inverter pairs on a chain; an odd count of inverters is a fault.
    def back_through_buffers(net):
        inverted = False
        for _ in range(256):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                break
            master = comps[source[0]][0]
            if re.match(r"sg13g2_(buf|dlygate|inv)_", master):
                inverted ^= master.startswith("sg13g2_inv_")
                net = pin_net.get((source[0], "A"))
            else:
                break
        else:
            return None
        if inverted:
            fail(f"the chain net {net} passes an odd number of inverters")
        return source

    chains = {}
    ports = sorted((name for name in design["pins"] if name.startswith("scan_out[")),
                   key=lambda n: int(re.search(r"\d+", n).group()))
    if len(ports) != sum(CHAINS.values()):
        fail(f"{len(ports)} scan_out ports, the target is {sum(CHAINS.values())}")
    for port in ports:
        index = re.search(r"\d+", port).group()
        net = next((n for n, pins in design["nets"].items() if ("PIN", port) in pins), None)
        flops = []
        source = back_through_buffers(net) if net else None
        while source and source[0] != "PIN":
            inst = source[0]
            if not comps[inst][0].startswith("sg13g2_sdf") or source[1] != "Q":
                fail(f"chain {index} meets {inst} ({comps[inst][0]}/{source[1]}), not a scan flop")
                break
            if inst in flops:
                fail(f"chain {index} loops at {inst}")
                break
            flops.append(inst)
            scan_net = pin_net.get((inst, "SCD"))
            source = back_through_buffers(scan_net) if scan_net else None
        if not source or source != ("PIN", f"scan_in[{index}]"):
            fail(f"chain {index} does not start at scan_in[{index}]")
            continue
        flops.reverse()
        roots = {clock_root(inst) for inst in flops}
        if len(roots) != 1 or None in roots:
            fail(f"chain {index} crosses clock domains {sorted(map(str, roots))}")
            continue
        if fnmatch.fnmatchcase(flops[-1], settings["sync_first_stage"]):
            fail(f"chain {index} ends on the synchronizer first stage {flops[-1]}")
        chains[index] = (roots.pop(), len(flops))
    domains = defaultdict(int)
    for root, _ in chains.values():
        domains[root] += 1
    if dict(domains) != CHAINS:
        fail(f"chains by clock {dict(domains)}, the target is {CHAINS}")
    # Spare flops stay off the chains.
    scan_flops = sum(1 for name, c in comps.items() if c[0].startswith("sg13g2_sdf") and not name.startswith("spare_"))
    plain_flops = sum(1 for c in comps.values() if re.match(r"sg13g2_df", c[0]))
    stitched = sum(n for _, n in chains.values())
    if plain_flops:
        fail(f"{plain_flops} flops have no scan twin")
    if stitched != scan_flops:
        fail(f"{stitched} of {scan_flops} scan flops are on a chain")
    if len(failures) == count:
        lengths = [n for _, n in chains.values()]
        passed(f"{len(chains)} chains ({dict(domains)}), {stitched} flops, {min(lengths)} to {max(lengths)} a chain")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan-report", required=True)
    parser.add_argument("--pin-order", help="the released order of the pins along each edge, where it is to be kept")
    args = parser.parse_args()

    try:
        settings = read_settings(args.config)
        lefs = [os.path.join(settings["platform_dir"], "lef", "sg13g2_stdcell.lef")]
        lefs += [os.path.join(settings["sram_dir"], "lef", f) for f in sorted(os.listdir(os.path.join(settings["sram_dir"], "lef")))
                 if f.startswith("RM_IHPSG13_1P_")]
        sizes = read_lef_sizes(lefs)
        design = read_def(args.def_file)
        rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", open(args.def_file).read(), re.M)
        units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read()).group(1))
        row_height = sizes["sg13g2_inv_1"][1]
        core = [min(float(r[0]) for r in rows) / units, min(float(r[1]) for r in rows) / units,
                max(float(r[0]) + float(r[2]) * float(r[3]) for r in rows) / units,
                max(float(r[1]) for r in rows) / units + row_height]
    except (OSError, ValueError, KeyError, AttributeError, subprocess.CalledProcessError) as error:
        print(f"FAIL the check could not read its inputs: {error}")
        return 1

    macros = {name: box_of(c, sizes) for name, c in design["components"].items() if c[0].startswith("RM_IHPSG13")}
    checks = [
        lambda: check_settings(settings),
        lambda: check_utilization(args.floorplan_report),
        lambda: check_keepouts(design, sizes, core),
        lambda: check_pins(design),
        *([lambda: check_pin_order(design, args.pin_order)] if args.pin_order else []),
        lambda: check_grid(design),
        lambda: check_orientation(design, macros),
        lambda: trace_chains(design, settings),
    ]
    good = 0
    for check in checks:
        before = len(failures)
        check()
        good += len(failures) == before
    print(f"{good} passed, {len(checks) - good} failed")
    return 0 if good == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
