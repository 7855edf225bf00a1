#!/usr/bin/env python3
"""Spread of the register clock arrivals in sign-off's timing tables.

For each table given, the latest less the earliest arrival at the clock pins of the registers of
one clock (the table's sink rows). A table that cannot be read or holds no sink of the clock
fails, and so does a spread over the limit.
"""
import argparse
import sys


def spread(path, clock):
    arrivals = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "sink":
                continue
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unread sink row")
            if fields[1] == clock:
                arrivals.append((float(fields[3]), fields[2]))
    if not arrivals:
        raise ValueError(f"{path}: no sink of {clock}")
    arrivals.sort()
    return arrivals[0], arrivals[-1], len(arrivals)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="sign-off's timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--limit", type=float, required=True, help="ns")
    args = parser.parse_args()
    failed = False
    for path in args.tables:
        try:
            (early, early_pin), (late, late_pin), count = spread(path, args.clock)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failed = True
            continue
        width = late - early
        verdict = "pass" if width <= args.limit else "FAIL"
        failed |= width > args.limit
        print(f"{verdict} {path}: {count} {args.clock} registers, {early:.3f} to {late:.3f} ns, "
              f"spread {width:.3f} ns (limit {args.limit:.3f})")
        print(f"     earliest {early_pin}, latest {late_pin}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
