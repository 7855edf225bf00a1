#!/usr/bin/env python3
"""ECO constraints against the base's: only the hold uncertainty and the transition limit differ."""
import argparse
import re
import sys

ALLOWED = {
    "hold uncertainty": (re.compile(r"^set hold_uncertainty (\S+)$"), "0.06"),
    "transition limit": (re.compile(r"^set max_transition (\S+)$"), "1.0"),
}


def compare(base_path, eco_path):
    problems = []
    with open(base_path) as base_file, open(eco_path) as eco_file:
        base = base_file.read().splitlines()
        eco = eco_file.read().splitlines()
    if len(base) != len(eco):
        problems.append(f"{eco_path} has {len(eco)} lines, {base_path} {len(base)}")
        return problems, set()
    seen = set()
    for number, (base_line, eco_line) in enumerate(zip(base, eco), 1):
        kind = None
        for name, (pattern, value) in ALLOWED.items():
            base_match = pattern.match(base_line)
            eco_match = pattern.match(eco_line)
            if base_match and eco_match:
                kind = name
                seen.add(name)
                if eco_match.group(1) != value:
                    problems.append(f"{eco_path}:{number}: {name} {eco_match.group(1)}, the ECO's is {value}")
        if kind is None and base_line != eco_line:
            problems.append(f"{eco_path}:{number}: differs from {base_path}: {eco_line!r}")
    for name in ALLOWED:
        if name not in seen:
            problems.append(f"{eco_path}: no {name} line beside the base's")
    return problems, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("BASE", "ECO"))
    args = parser.parse_args()
    failed = False
    for base_path, eco_path in args.pair:
        try:
            problems, _ = compare(base_path, eco_path)
        except OSError as error:
            problems = [f"cannot read: {error}"]
        for problem in problems:
            print(f"FAIL {problem}")
        if problems:
            failed = True
        else:
            print(f"pass {eco_path}: as {base_path} but for hold uncertainty and transition limit")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
