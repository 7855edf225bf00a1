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


def group_of(instance):
    name = re.sub(r"^gen_pass\[\d\]\.u_pass\.", "", instance)
    name = re.sub(r"\$.*", "", name)
    return re.sub(r"\[\d+\]", "", name)


def read(path):
    classes = collections.Counter()
    groups = collections.defaultdict(lambda: [0, 0.0])
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            watts = float(row["total_w"])
            kind = classify(row["instance"], row["cell"])
            classes[kind] += watts
            if kind == "flops":
                entry = groups[group_of(row["instance"])]
                entry[0] += 1
                entry[1] += watts
    return classes, groups


def main():
    parser = argparse.ArgumentParser(description="Power of a per-instance report by class and flop group, against a reference")
    parser.add_argument("report", help="instances.tsv of the run")
    parser.add_argument("--reference", help="instances.tsv to compare with")
    parser.add_argument("--groups", type=int, default=0, help="print this many flop groups, largest saving first")
    args = parser.parse_args()

    classes, groups = read(args.report)
    base_classes, base_groups = read(args.reference) if args.reference else (classes, groups)

    print(f"{'class':12s} {'reference mW':>13s} {'run mW':>9s} {'change':>9s}")
    for kind in ("flops", "clock tree", "SRAM", "logic"):
        print(f"{kind:12s} {base_classes[kind] * 1e3:13.2f} {classes[kind] * 1e3:9.2f} {(classes[kind] - base_classes[kind]) * 1e3:+9.2f}")
    total, base_total = sum(classes.values()), sum(base_classes.values())
    print(f"{'total':12s} {base_total * 1e3:13.2f} {total * 1e3:9.2f} {(total - base_total) * 1e3:+9.2f}")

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
