#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# A sign-off configuration whose power and drop checks take their activity from another bench run,
# written beside the build. An include is read relative to the file that names it, so it is made
# absolute here.
parser = argparse.ArgumentParser(description="Sign-off configuration for power at another activity")
parser.add_argument("config", help="the configuration's own sign-off file")
parser.add_argument("--workload", required=True, help="plusargs of the bench run that gives the activity")
parser.add_argument("--corner", required=True)
parser.add_argument("--from-step", type=int, default=0, help="first trellis step of the power window")
parser.add_argument("--to-step", type=int, default=0, help="last trellis step of the power window")
parser.add_argument("--layout", help="routed DEF to judge in place of the configuration's own")
parser.add_argument("--name", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.config).read()
root = os.path.dirname(os.path.dirname(os.path.abspath(args.config)))

match = re.search(r'^design = "([^"]+)"', text, re.M)
if not match:
    sys.exit(f"{args.config}: no design file")
design = json.load(open(os.path.join(root, match.group(1))))
period = float(design["clocks"][0]["period_ns"])

includes = re.findall(r'^include = "([^"]+)"', text, re.M)
if len(includes) != 1:
    sys.exit(f"{args.config}: {len(includes)} include lines, expected one")
text = text.replace(f'include = "{includes[0]}"', f'include = "{os.path.join(root, includes[0])}"')
if args.layout:
    text, count = re.subn(r'^def = "[^"]*"$', f'def = "{args.layout}"', text, flags=re.M)
    if count != 1:
        sys.exit(f"{args.config}: {count} def lines, expected one")

head = text[:re.search(r"^\[", text, re.M).start()]
if re.search(r"^name = ", head, re.M) or re.search(r"^\[power\]", text, re.M):
    sys.exit(f"{args.config}: already names itself or sets power")

# One step a clock once locked, so the window's start is the step's time at the core clock
power = [f'workload = "{args.workload}"', f'corner = "{args.corner}"']
if args.from_step:
    power.append(f"from_ns = {args.from_step * period:.1f}")
if args.to_step:
    if args.to_step <= args.from_step:
        sys.exit(f"the window ends at step {args.to_step}, before it starts")
    power.append(f"to_ns = {args.to_step * period:.1f}")
first_table = re.search(r"^\[\[", text, re.M)
if not first_table:
    sys.exit(f"{args.config}: no table to place [power] before")
text = (f'name = "{args.name}"\n' + text[:first_table.start()] + "[power]\n" + "\n".join(power) + "\n\n"
        + text[first_table.start():])

os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
with open(args.output, "w") as output:
    output.write(f"# Written by checks/activity_config.py from {args.config}\n")
    output.write(text)
