#!/usr/bin/env python3
import argparse
import math
import os
import sys

SIDES = {"hold": "min", "setup": "max"}
ECO_HEADER = ["endpoint", "check", "slack_ns"]


class Unusable(Exception):
    pass


def plain(name):
    """Drops the backslashes that escape brackets and dots in some writers' pin names."""
    return name.replace("\\", "")


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


# SIGN-OFF
# A slack line reads: slack, max|min, check role, 1 if the endpoint is a top-level port, slack in ns,
# endpoint pin, startpoint. Only the roles setup and hold on pins inside the block are compared.
# Recovery and removal are left out because they time the reset tree, which the ECO does not repair,
# and the output setup and hold checks are left out because they rest on the SDC's external delays.
# Hold on macro data pins has the role hold, so those pins are compared like register pins.
def signoff_worst(path, check, count):
    if not os.path.isfile(path):
        raise Unusable(f"{path}: no such file")
    side = SIDES[check]
    best = {}
    last = ""
    with open(path) as table:
        for line_number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line:
                last = line
            if not line.startswith("slack\t"):
                continue
            fields = line.split("\t")
            value = number(fields[4]) if len(fields) == 7 else None
            if value is None or fields[1] not in ("max", "min") or fields[3] not in ("0", "1") or not fields[5]:
                raise Unusable(f"{path}:{line_number}: cannot parse: {line[:120]!r}")
            if fields[1] != side or fields[2] != check or fields[3] != "0":
                continue
            endpoint = plain(fields[5])
            best[endpoint] = min(value, best.get(endpoint, value))

    # A run that stopped early leaves no closing line.
    if last != "end":
        raise Unusable(f"{path}: no closing 'end' line, the file is cut short")
    return sorted(best.items(), key=lambda item: (item[1], item[0]))[:count]


# ECO
def read_eco(path, check):
    if not os.path.isfile(path):
        raise Unusable(f"{path}: no such file")
    slacks = {}
    with open(path) as table:
        lines = table.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != ECO_HEADER:
        raise Unusable(f"{path}:1: cannot parse: the header is not endpoint, check, slack_ns")
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        value = number(fields[2]) if len(fields) == 3 else None
        if value is None or not fields[0] or fields[1] not in SIDES:
            raise Unusable(f"{path}:{line_number}: cannot parse: {line[:120]!r}")
        key = (plain(fields[0]), fields[1])
        if key in slacks:
            raise Unusable(f"{path}:{line_number}: cannot parse: second {fields[1]} line for {key[0]}")
        slacks[key] = value
    return {endpoint: value for (endpoint, kind), value in slacks.items() if kind == check}


# COMPARISON
def compare(check, signoff_path, eco_path, args):
    failures = []
    worst = signoff_worst(signoff_path, check, args.count)
    if len(worst) < args.count:
        failures.append(f"{check}: {len(worst)} endpoints in {signoff_path}, {args.count} wanted")
    eco = read_eco(eco_path, check)
    rows = []
    for endpoint, signoff in worst:
        theirs = eco.get(endpoint)
        if theirs is None:
            failures.append(f"{check} {endpoint}: missing from {eco_path}")
            rows.append((endpoint, signoff, None, None))
            continue
        difference = round(theirs - signoff, 6)
        if abs(difference) > args.tolerance_ns:
            failures.append(f"{check} {endpoint}: ECO differs by {difference * 1000:+.1f} ps, "
                            f"over the {args.tolerance_ns * 1000:.1f} ps tolerance")
        rows.append((endpoint, signoff, theirs, difference))
    return rows, failures


def summary(label, rows):
    found = [row for row in rows if row[3] is not None]
    if not found:
        return f"{label}: no endpoint compared"
    largest = max(found, key=lambda row: abs(row[3]))
    mean = sum(row[3] for row in found) / len(found)
    mean_size = sum(abs(row[3]) for row in found) / len(found)
    return (f"{label}: largest difference {largest[3] * 1000:+.1f} ps at {largest[0]}, "
            f"mean difference {mean * 1000:+.2f} ps, mean size {mean_size * 1000:.2f} ps "
            f"over {len(found)} endpoints")


def table(title, rows):
    width = max([len("endpoint")] + [len(row[0]) for row in rows])
    lines = [title, f"{'endpoint':<{width}}  {'sign-off ns':>11}  {'ECO ns':>11}  {'diff ps':>8}"]
    for endpoint, signoff, eco, difference in rows:
        eco_text = "-" if eco is None else f"{eco:.6f}"
        difference_text = "-" if difference is None else f"{difference * 1000:+.1f}"
        lines.append(f"{endpoint:<{width}}  {signoff:11.6f}  {eco_text:>11}  {difference_text:>8}")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Compares the ECO timer's worst hold and setup endpoints with the sign-off timing.")
    parser.add_argument("--signoff-timing", required=True, help="timing folder of a sign-off run")
    parser.add_argument("--eco-hold", required=True, help="ECO endpoint table at the hold corner")
    parser.add_argument("--eco-setup", required=True, help="ECO endpoint table at the setup corner")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance-ns", type=float, default=0.020)
    parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.count < 1 or args.tolerance_ns < 0:
        parser.error("--count must be positive and --tolerance-ns not negative")

    lines = [f"ECO timer against sign-off, mode {args.mode}, {args.count} worst endpoints per check, "
             f"tolerance {args.tolerance_ns * 1000:.1f} ps"]
    failures = []
    compared = []
    for check, corner, eco_path in (("hold", args.hold_corner, args.eco_hold),
                                    ("setup", args.setup_corner, args.eco_setup)):
        label = f"{check} at {corner}"
        lines.append("")

        # The ECO names its tables after mode and corner, so a swapped pair is caught here.
        expected = f"eco_endpoints_{args.mode}_{corner}.tsv"
        if os.path.basename(eco_path) != expected:
            failures.append(f"{check}: {eco_path} is not named {expected}")
            lines.append(f"{label}: not compared")
            continue

        signoff_path = os.path.join(args.signoff_timing, args.mode, corner, "sta.tsv")
        try:
            rows, found = compare(check, signoff_path, eco_path, args)
        except Unusable as error:
            failures.append(str(error))
            lines.append(f"{label}: not compared")
            continue
        failures += found
        compared += rows
        lines += table(f"{label} (sign-off {signoff_path}, ECO {eco_path})", rows)
        lines.append(summary(label, rows))

    # VERDICT
    lines.append("")
    lines.append(summary("overall", compared))
    lines += [f"  {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    directory = os.path.dirname(os.path.abspath(args.report))
    os.makedirs(directory, exist_ok=True)
    with open(args.report, "w") as report:
        report.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
