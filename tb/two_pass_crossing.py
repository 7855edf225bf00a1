"""Write the two-pass build's reset crossing bench from the sign-off testbench."""
import argparse
import sys

# The sign-off testbench sets the crossing test up on dss_pinning, a three-pass case, and then expects
# CONFIG to read back three passes. The two-pass build stores two, so its bench sets up on the
# case's two-pass twin. Each edit must match exactly once.
EDITS = (
    ("module muscari_fec_tb;", "module muscari_fec_crossing_tb;"),
    ('load_case("dss_pinning");', 'load_case("dss_pinning_2pass");'),
    ('fail("setup: dss_pinning does not lock");', 'fail("setup: dss_pinning_2pass does not lock");'),
)

parser = argparse.ArgumentParser()
parser.add_argument("bench")
parser.add_argument("--output", required=True)
args = parser.parse_args()

text = open(args.bench).read()
for old, new in EDITS:
    count = text.count(old)
    if count != 1:
        sys.exit(f"{args.bench}: {old!r} found {count} times, expected once")
    text = text.replace(old, new)

with open(args.output, "w") as output:
    output.write(f"// Written by tb/two_pass_crossing.py from {args.bench}\n")
    output.write(text)
