#!/usr/bin/env python3
import argparse
import collections
import csv
import re


def classify(instance, cell):
    if cell.startswith("RM_"):
        return "SRAM"
    if "slgcp" in cell or instance.startswith(("clkbuf", "clkload", "clk_")):
        return "clock tree"
    if instance.startswith("clone_") and instance.endswith("u_buffer"):
        return "clock tree"
    if instance.endswith("u_buffer") and "gate" in instance:
        return "clock tree"
    if re.search(r"_s?df|_dl[hl]", cell):
        return "flops"
    return "logic"


# BLOCK CLASSES
# SRAMs and the clock tree go by cell wherever they sit; the rest by the unit that holds them. The
# Viterbi decoder's branch metrics feed the add-compare-select array, and every other part of it
# writes, reads or traces back the survivors.
BLOCK_CLASSES = ("add-compare-select arrays", "survivor memory", "Reed-Solomon decoders",
                 "deinterleavers and delay lines", "SRAMs", "clock tree", "the rest")


def unit_class(name):
    name = re.sub(r"^gen_pass\[\d\]\.u_pass\.", "", name)
    if name.startswith("u_viterbi."):
        if name.startswith(("u_viterbi.gen_butterfly", "u_viterbi.branch_")):
            return "add-compare-select arrays"
        return "survivor memory"
    if name.startswith("u_rs."):
        return "Reed-Solomon decoders"
    if name.startswith(("u_deint.", "gen_delay[")):
        return "deinterleavers and delay lines"
    return "the rest"


# Synthesis and the repairs leave many gates without a hierarchical name. Such a gate takes the unit
# of the net that it drives, where that net keeps a hierarchical name, or else the unit that most of
# its loads belong to.
class Units:
    def __init__(self, netlist, lefs):
        outputs = collections.defaultdict(set)
        for lef in lefs:
            macro = pin = None
            for line in open(lef):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and macro and pin:
                    outputs[macro].add(pin)
        if not outputs:
            raise SystemExit("the LEF files give no output pin")
        text = open(netlist).read()
        self.driven = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.named = {}
        count = 0
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            cell, instance, body = match.groups()
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            instance = instance.lstrip("\\")
            count += 1
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)", body):
                net = net.lstrip("\\")
                if pin in outputs.get(cell, ()):
                    self.driven[instance].append(net)
                else:
                    self.loads[net].append(instance)
        if count == 0:
            raise SystemExit(f"{netlist}: no instance")
        self.memo = {}

    def of(self, instance, depth=0):
        if "." in instance:
            return unit_class(instance)
        if instance in self.memo:
            return self.memo[instance]
        self.memo[instance] = "the rest"
        votes = collections.Counter()
        for net in self.driven.get(instance, ()):
            if "." in net:
                votes[unit_class(net)] += 1
        if not votes and depth < 200:
            for net in self.driven.get(instance, ()):
                for load in self.loads.get(net, ()):
                    votes[self.of(load, depth + 1)] += 1
        if votes:
            self.memo[instance] = votes.most_common(1)[0][0]
        return self.memo[instance]


def block_classifier(units):
    def block_class(instance, cell):
        kind = classify(instance, cell)
        if kind in ("SRAM", "clock tree"):
            return "SRAMs" if kind == "SRAM" else kind
        return units.of(instance) if units else unit_class(instance)
    return block_class


def group_of(instance):
    name = re.sub(r"^gen_pass\[\d\]\.u_pass\.", "", instance)
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "", name)


def read(path, classifier):
    classes = collections.Counter()
    groups = collections.defaultdict(lambda: [0, 0.0])
    rows = 0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"])
            kind = classifier(row["instance"], row["cell"])
            classes[kind] += watts
            rows += 1
            if classify(row["instance"], row["cell"]) == "flops":
                entry = groups[group_of(row["instance"])]
                entry[0] += 1
                entry[1] += watts
    if rows == 0:
        raise SystemExit(f"{path}: no instance rows")
    return classes, groups


def main():
    parser = argparse.ArgumentParser(description="Power of a per-instance report by class and flop group, against a reference")
    parser.add_argument("report", help="instances.tsv of the run")
    parser.add_argument("--reference", help="instances.tsv to compare with")
    parser.add_argument("--groups", type=int, default=0, help="print this many flop groups, largest saving first")
    parser.add_argument("--blocks", action="store_true", help="classes by unit: arrays, survivors, decoders and so on")
    parser.add_argument("--netlist", help="the run's netlist, to give unnamed gates a unit")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF with pin directions")
    args = parser.parse_args()

    classifier, kinds, width = classify, ("flops", "clock tree", "SRAM", "logic"), 12
    if args.blocks:
        units = Units(args.netlist, args.lef) if args.netlist else None
        classifier, kinds, width = block_classifier(units), BLOCK_CLASSES, 30
    classes, groups = read(args.report, classifier)
    base_classes, base_groups = read(args.reference, classifier) if args.reference else (classes, groups)

    print(f"{'class':{width}s} {'reference mW':>13s} {'run mW':>9s} {'change':>9s}")
    for kind in kinds:
        print(f"{kind:{width}s} {base_classes[kind] * 1e3:13.2f} {classes[kind] * 1e3:9.2f} {(classes[kind] - base_classes[kind]) * 1e3:+9.2f}")
    total, base_total = sum(classes.values()), sum(base_classes.values())
    print(f"{'total':{width}s} {base_total * 1e3:13.2f} {total * 1e3:9.2f} {(total - base_total) * 1e3:+9.2f}")

    if args.groups:
        names = set(groups) | set(base_groups)
        change = {name: groups.get(name, [0, 0.0])[1] - base_groups.get(name, [0, 0.0])[1] for name in names}
        print()
        print(f"{'flop group':52s} {'flops':>6s} {'reference mW':>13s} {'run mW':>9s} {'change':>9s}")
        for name in sorted(names, key=lambda item: change[item])[:args.groups]:
            flops, watts = groups.get(name, [0, 0.0])
            print(f"{name:52s} {flops:6d} {base_groups.get(name, [0, 0.0])[1] * 1e3:13.3f} {watts * 1e3:9.3f} {change[name] * 1e3:+9.3f}")


if __name__ == "__main__":
    main()
