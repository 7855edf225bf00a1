#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "current_density.py")


def copy_folder(source, target, nets, change=None, drop=None):
    """Links every current report into target, writing the one that change edits and leaving out drop."""
    os.makedirs(target)
    for net in nets:
        name = f"{net}.current.csv"
        if net == drop:
            continue
        if change and net == change[0]:
            with open(os.path.join(source, name)) as original:
                lines = original.read().splitlines()
            with open(os.path.join(target, name), "w") as copy:
                copy.write("\n".join(change[1](lines)) + "\n")
        else:
            os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


def overload(lines):
    for index, line in enumerate(lines[1:], start=1):
        fields = line.split(",")
        if fields[0] == fields[3]:
            fields[6] = "1.000e+00"
            lines[index] = ",".join(fields)
            return lines
    sys.exit("no wire segment to overload\nFAIL")


def garble(lines):
    lines[-1] = lines[-1][:len(lines[-1]) // 2]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Runs the current density check on bad copies of the current "
                                                 "reports and on the good ones.")
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--work", default=None, help="folder for the temporary copies")
    args = parser.parse_args()
    first, last = args.nets[0], args.nets[-1]

    # CASES
    # A segment of 1 A is over every layer's limit, so the check must end on the limit (1), not on the input (2).
    cases = [
        ("good", None, None, 0),
        ("overload", (first, overload), None, 1),
        ("garbled", (first, garble), None, 2),
        ("missing", None, last, 2),
    ]
    failures = 0
    with tempfile.TemporaryDirectory(dir=args.work) as scratch:
        for name, change, drop, expected in cases:
            folder = os.path.join(scratch, name)
            copy_folder(args.ir_dir, folder, args.nets, change, drop)
            command = [sys.executable, CHECK, "--ir-dir", folder, "--def", args.def_path, "--nets", *args.nets,
                       "--report", os.path.join(scratch, f"{name}.rpt")]
            for lef in args.lef:
                command += ["--lef", lef]
            result = subprocess.run(command, capture_output=True, text=True)
            verdict = "as expected" if result.returncode == expected else "WRONG"
            if result.returncode != expected:
                failures += 1
            last_lines = " | ".join(result.stdout.strip().splitlines()[-3:])
            print(f"{name:<9} exit {result.returncode} (want {expected}) {verdict}: {last_lines}")
    print("FAIL" if failures else "PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
