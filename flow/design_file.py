"""Write a configuration's copy of the design file: its core clock period, its RTL defines and its
testbench runs."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--period", type=float, help="core clock period in ns")
parser.add_argument("--define", action="append", default=[], metavar="NAME=VALUE")
parser.add_argument("--bench", help="file of testbench runs, one plusargs entry a line")
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
if args.period:
    design["clocks"][0].update(period_ns=args.period, target_ns=args.period)

for define in args.define:
    name, separator, value = define.partition("=")
    if not separator or not name:
        parser.error(f"define {define!r} is not NAME=VALUE")
    design.setdefault("defines", {})[name] = int(value) if value.isdigit() else value

if args.bench:
    runs = []
    for line in open(args.bench):
        line = line.strip()
        if line and not line.startswith("#"):
            runs.append(line)
    if not runs:
        parser.error(f"{args.bench} lists no run")
    design["bench"]["plusargs"] = runs

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
