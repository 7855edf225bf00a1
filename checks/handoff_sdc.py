#!/usr/bin/env python3
"""Compare the handed-off plain SDC of each mode and corner with the project's SDC.

Both are read on the hand-off netlist and parasitics, one corner a session as in sign-off. Each
session reports the worst setup and hold slack of every port group and of each clock crossing. The
two must agree within the tolerance, and a group timed under one SDC must be timed under the other.
"""
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

TOLERANCE_NS = 0.001


def run_session(corner, netlist, spef, sdc, out, log):
    env = dict(os.environ, CHECK_CORNER=corner, CHECK_NETLIST=netlist, CHECK_SPEF=spef, CHECK_SDC=sdc,
               CHECK_OUT=out)
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as handle:
        status = subprocess.run(["sta", "-no_splash", "-exit", "checks/handoff_sdc.tcl"], env=env,
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(out):
        raise RuntimeError(f"timer session failed ({status}), see {log}")
    return read_slacks(out)


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise RuntimeError(f"{path}:{number}: unparsed line {line!r}")
            slacks[(fields[0], fields[1])] = None if fields[2] == "none" else float(fields[2])
    if not slacks:
        raise RuntimeError(f"{path}: no groups")
    return slacks


def spoil(plain, copy):
    """A copy of the SDC with the max input delay of sym_valid raised by 0.1 ns."""
    with open(plain) as handle:
        text = handle.read()
    changed, count = re.subn(r"^set_input_delay 3\.1000 (-clock .* -max .*\[get_ports \{sym_valid\}\])$",
                             r"set_input_delay 3.2000 \1", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"FAIL  no max input delay of sym_valid to change in {plain}")
    with open(copy, "w") as handle:
        handle.write(changed)
    return copy


def compare(label, project, handed_off, report):
    failures = 0
    worst = 0.0
    for key in sorted(set(project) | set(handed_off)):
        a, b = project.get(key, "absent"), handed_off.get(key, "absent")
        if a is None and b is None:
            continue
        if not isinstance(a, float) or not isinstance(b, float):
            report.write(f"FAIL  {label} {key[0]} {key[1]}: project {a}, hand-off {b}\n")
            failures += 1
            continue
        difference = b - a
        worst = max(worst, abs(difference))
        if abs(difference) > TOLERANCE_NS:
            report.write(f"FAIL  {label} {key[0]} {key[1]}: project {a:.6f}, hand-off {b:.6f}, "
                         f"difference {difference * 1000:+.3f} ps\n")
            failures += 1
    timed = sum(1 for value in project.values() if value is not None)
    report.write(f"{'PASS' if not failures else 'FAIL'}  {label}: {timed} group checks timed, "
                 f"worst difference {worst * 1000:.3f} ps\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="a revision's hand-off folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--project-sdc", required=True, help="folder of the revision's own SDC files")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bad", action="store_true",
                        help="raise the handed-off max input delay of sym_valid by 0.1 ns; the comparison must then fail")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.views, f"{args.design}.v")
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for mode in args.modes:
            for corner in args.corners:
                plain = os.path.join(args.views, f"{mode}_{corner}.sdc")
                if args.bad:
                    plain = spoil(plain, os.path.join(args.work, f"{mode}_{corner}_bad.sdc"))
                spef = os.path.join(args.views, f"{args.design}_{corner}.spef")
                for side, sdc in (("project", os.path.join(args.project_sdc, f"{mode}.sdc")), ("hand-off", plain)):
                    stem = os.path.join(args.work, f"{mode}_{corner}_{side}")
                    sessions[(mode, corner, side)] = pool.submit(run_session, corner, netlist, spef, sdc,
                                                                 stem + ".tsv", stem + ".log")
    failures = 0
    path = os.path.join(args.work, "compare.rpt")
    with open(path, "w") as report:
        for mode in args.modes:
            for corner in args.corners:
                label = f"{mode} {corner}"
                try:
                    project = sessions[(mode, corner, "project")].result()
                    handed_off = sessions[(mode, corner, "hand-off")].result()
                except RuntimeError as error:
                    report.write(f"FAIL  {label}: {error}\n")
                    failures += 1
                    continue
                failures += compare(label, project, handed_off, report)
        report.write(f"{'PASS' if not failures else 'FAIL'} {failures} differences over "
                     f"{TOLERANCE_NS * 1000:.0f} ps or unmatched\n")
    with open(path) as report:
        sys.stdout.write(report.read())
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
