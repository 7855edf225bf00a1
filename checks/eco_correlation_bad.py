#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_correlation import Unusable, plain, read_eco, signoff_worst  # noqa: E402

SHIFT_NS = 0.030


def edit_copy(source, target, endpoint, check, change):
    """Copies an ECO table, handing the line of one endpoint and check to change (None drops it)."""
    found = False
    with open(source) as table:
        lines = table.read().splitlines()
    with open(target, "w") as copy:
        copy.write(lines[0] + "\n")
        for line in lines[1:]:
            fields = line.split("\t")
            if plain(fields[0]) == endpoint and fields[1] == check:
                found = True
                line = change(fields)
                if line is None:
                    continue
            copy.write(line + "\n")
    if not found:
        sys.exit(f"{source}: no {check} line for {endpoint}")


def main():
    parser = argparse.ArgumentParser(description="Runs the ECO correlation check on bad copies of the ECO tables.")
    parser.add_argument("--signoff-timing", required=True)
    parser.add_argument("--eco-hold", required=True)
    parser.add_argument("--eco-setup", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--tolerance-ns", type=float, default=0.020)
    parser.add_argument("--hold-corner", default="fast_1p32V_m40C")
    parser.add_argument("--setup-corner", default="slow_1p08V_125C")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    # TARGETS
    # The last of sign-off's worst endpoints is altered, so the whole list is seen to be compared.
    hold_path = os.path.join(args.signoff_timing, args.mode, args.hold_corner, "sta.tsv")
    setup_path = os.path.join(args.signoff_timing, args.mode, args.setup_corner, "sta.tsv")
    try:
        hold_end, hold_signoff = signoff_worst(hold_path, "hold", args.count)[-1]
        setup_end, _ = signoff_worst(setup_path, "setup", args.count)[-1]
        hold_eco = read_eco(args.eco_hold, "hold").get(hold_end)
    except (Unusable, IndexError) as error:
        sys.exit(f"no endpoints to alter: {error}\nFAIL")
    if hold_eco is None:
        sys.exit(f"{args.eco_hold}: no hold line for {hold_end}\nFAIL")

    # The shift goes the way the ECO already leans, so the difference grows past the tolerance.
    shift = SHIFT_NS if hold_eco >= hold_signoff else -SHIFT_NS
    hold_name = os.path.basename(args.eco_hold)
    setup_name = os.path.basename(args.eco_setup)

    def copy_path(case, name):
        folder = os.path.join(args.work, case)
        os.makedirs(folder, exist_ok=True)
        return os.path.join(folder, name)

    # BAD COPIES
    # Each case: name, hold table, setup table, the failure that must be printed.
    runs = [("unchanged", args.eco_hold, args.eco_setup, None)]

    shifted = copy_path("shifted", hold_name)
    edit_copy(args.eco_hold, shifted, hold_end, "hold",
              lambda fields: f"{fields[0]}\thold\t{float(fields[2]) + shift:.6f}")
    runs.append(("shifted", shifted, args.eco_setup, f"hold {hold_end}: ECO differs by"))

    removed = copy_path("removed", setup_name)
    edit_copy(args.eco_setup, removed, setup_end, "setup", lambda fields: None)
    runs.append(("removed", args.eco_hold, removed, f"setup {setup_end}: missing from"))

    # A line cut short, as a writer that stopped mid-line would leave it.
    unparsed = copy_path("unparsed", hold_name)
    with open(args.eco_hold) as table:
        lines = table.read().splitlines()
    middle = len(lines) // 2
    lines.insert(middle, lines[middle].rpartition("\t")[0])
    with open(unparsed, "w") as copy:
        copy.write("\n".join(lines) + "\n")
    runs.append(("unparsed", unparsed, args.eco_setup, f"{unparsed}:{middle + 1}: cannot parse"))

    missing = os.path.join(args.work, "missing", setup_name)
    runs.append(("missing", args.eco_hold, missing, f"{missing}: no such file"))

    # RUNS
    check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "eco_correlation.py")
    wrong = []
    for name, hold, setup, expected in runs:
        report = os.path.join(args.work, f"{name}.rpt")
        result = subprocess.run([sys.executable, check, "--signoff-timing", args.signoff_timing,
                                 "--eco-hold", hold, "--eco-setup", setup, "--count", str(args.count),
                                 "--tolerance-ns", str(args.tolerance_ns), "--hold-corner", args.hold_corner,
                                 "--setup-corner", args.setup_corner, "--mode", args.mode, "--report", report],
                                capture_output=True, text=True)
        failures = [line.strip() for line in result.stdout.splitlines() if line.startswith("  ")]
        if expected is None:
            good = result.returncode == 0 and result.stdout.endswith("PASS\n")
            verdict = "passes as it must" if good else \
                f"exit {result.returncode}: {'; '.join(failures[:3]) or result.stderr.strip()}"
        else:
            hits = [line for line in failures if line.startswith(expected)]
            good = result.returncode == 1 and bool(hits) and result.stdout.endswith("FAIL\n")
            verdict = f"fails as it must: {hits[0]}" if good else \
                f"exit {result.returncode} without '{expected}': {'; '.join(failures[:3]) or result.stderr.strip()}"
        print(f"{name}: {verdict}")
        if not good:
            wrong.append(name)

    print(f"bad inputs: {len(runs) - 1 - len([name for name in wrong if name != 'unchanged'])} of {len(runs) - 1} "
          "failed as they must" + (f"; wrong: {', '.join(wrong)}" if wrong else ""))
    print("FAIL" if wrong else "PASS")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
