#!/usr/bin/env python3
"""Worst setup slack of each path class, from the sign-off command's timing table (sta.tsv).

Each 'slack max' row of the table names an endpoint, its worst startpoint and the slack. The rows are
sorted into the classes of the specification's timing budget (Timing, Budget at 150 MHz): a path
between clk and pclk (the clocks of registers come from the table's sink rows) or from an
asynchronous input is a crossing, and the rest go by the names of their end and start, the first
class that matches taking the row. With --period-from and
--period-to the table also gives each class's slack at the other period: a single-cycle core path
moves by the difference of the periods, a read of a 512-word macro (captured two cycles on) by
twice that, a crossing by the difference of the max-delay bounds (--bound-from, --bound-to), and a
path inside the APB clock not at all. An unread row, a missing table or an empty one fails.
"""
import argparse
import re
import sys

SLOW_MACRO = re.compile(r"(u_delay\.u_segment_\d\.u_memory|u_deint\.u_memory|u_feedback\.u_memory)\.u_macro/A_DOUT")
ASYNC_INPUTS = ("rst_n", "presetn")
APB_PORTS = re.compile(r"^(apb_|irq$|scan_in\[16\]$|scan_out\[16\]$)")
APB = re.compile(r"^(u_regs\.|apb_|irq$)")
# Registers of pclk by name, for a table without sink rows (the flow's own).
APB_REGISTERS = re.compile(r"^(u_regs\.|u_reset_apb\.|u_config_cdc\.(held_|sent_|request\$|sender_running|u_acknowledge_sync)"
                           r"|u_status_cdc\.(u_request_sync|acknowledge\$))")

# (class, pattern on the endpoint, pattern on the startpoint); None matches anything.
CLASSES = [
    ("symbol inputs (3.1 ns)", None, re.compile(r"^sym_")),
    ("sym_ready output (3.1 ns)", re.compile(r"^sym_ready$"), None),
    ("stream outputs (3.5 ns)", re.compile(r"^ts_"), None),
    ("scan ports in func mode (3.1 and 3.5 ns, chain 16 9 ns)", re.compile(r"^scan_out"), None),
    ("scan ports in func mode (3.1 and 3.5 ns, chain 16 9 ns)", None, re.compile(r"^scan_in")),
    ("APB decode and registers (pclk)", APB, None),
    ("ACS add-compare-select loop", re.compile(r"u_viterbi\.gen_butterfly\[\d+\]\.u_butterfly\.(metric|segment)_"), None),
    ("survivor bank writes", re.compile(r"u_viterbi\.u_bank_[ab]\.u_macro/"), None),
    ("survivor bank reads", None, re.compile(r"u_viterbi\.u_bank_[ab]\.u_macro/")),
    ("traceback and survivor registers", re.compile(r"u_viterbi\.(u_traceback|u_bank_[ab]\.|held|pending|write_group)"),
     None),
    ("delay line SRAM address and control", re.compile(r"u_delay\.u_segment_\d\.u_memory\.u_macro/A_(ADDR|MEN|WEN|REN|BM)"),
     None),
    ("delay line SRAM write data", re.compile(r"u_delay\.u_segment_\d\.u_memory\.u_macro/A_DIN"), None),
    ("delay line SRAM reads (two cycles)", None, re.compile(r"u_delay\.u_segment_\d\.u_memory\.u_macro/")),
    ("delay line control", re.compile(r"^gen_delay\["), None),
    ("deinterleaver SRAM writes", re.compile(r"u_deint\.u_memory\.u_macro/"), None),
    ("deinterleaver SRAM reads (two cycles)", None, re.compile(r"u_deint\.u_memory\.u_macro/")),
    ("deinterleaver control", re.compile(r"u_deint\."), None),
    ("reinterleaver SRAM writes", re.compile(r"u_feedback\.u_memory\.u_macro/"), None),
    ("reinterleaver SRAM reads (two cycles)", None, re.compile(r"u_feedback\.u_memory\.u_macro/")),
    ("feedback and pins", re.compile(r"^gen_feedback\["), None),
    ("codeword buffer SRAM writes", re.compile(r"u_rs\.u_buffer\.u_macro/"), None),
    ("codeword buffer SRAM reads", None, re.compile(r"u_rs\.u_buffer\.u_macro/")),
    ("Reed-Solomon decoders", re.compile(r"u_rs\."), None),
    ("pass and bit error counters", re.compile(r"^u_counters\."), None),
    ("depuncture lag counters", re.compile(r"u_depuncture\.gen_lag\[\d+\]\.lag_counter"), None),
    ("node sync, depuncture and lock", re.compile(r"^u_sync\."), None),
    ("pass framing", re.compile(r"u_framing\."), None),
    ("Viterbi other", re.compile(r"u_viterbi\."), None),
    ("output", re.compile(r"^u_output\."), None),
]


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def clock_of(pin, clocks):
    """The clock of a register or macro pin from the table's sink rows, of a port by its budget;
    None where the table does not tell."""
    if "/" not in pin:
        if pin in ASYNC_INPUTS:
            return "async"
        return "pclk" if APB_PORTS.search(pin) else "clk"
    name = instance(pin)
    if name in clocks:
        return clocks[name]
    if "u_macro" in name:
        return "clk"
    if not clocks:
        return "pclk" if APB_REGISTERS.search(name) else "clk"
    return None


def classify(kind, end, start, clocks):
    start_clock = clock_of(start, clocks)
    end_clock = clock_of(end, clocks)
    if start_clock == "async" or (start_clock and end_clock and start_clock != end_clock):
        return "crossings and asynchronous inputs"
    if kind in ("recovery", "removal"):
        return "reset recovery (clk and pclk)"
    if end_clock == "pclk" and start_clock in ("pclk", None):
        return "APB decode and registers (pclk)"
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern is not None and not end_pattern.search(end):
            continue
        if start_pattern is not None and not start_pattern.search(start):
            continue
        return name
    return "other"


def shift(name, end, start, clocks, args):
    if name == "crossings and asynchronous inputs":
        return args.bound_from - args.bound_to
    if clock_of(end, clocks) == "pclk" or clock_of(start, clocks) == "pclk":
        return 0.0
    step = args.period_from - args.period_to
    if SLOW_MACRO.search(start):
        return 2.0 * step
    return step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sign-off's timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--period-from", type=float)
    parser.add_argument("--period-to", type=float)
    parser.add_argument("--bound-from", type=float, default=0.0)
    parser.add_argument("--bound-to", type=float, default=0.0)
    args = parser.parse_args()
    moved = args.period_from is not None and args.period_to is not None
    worst = {}
    counts = {}
    rows = 0
    clocks = {}
    try:
        with open(args.table) as table:
            for line in table:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "sink" and len(fields) == 4:
                    clocks[instance(fields[2])] = fields[1]
        with open(args.table) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or len(fields) < 2 or fields[1] != "max":
                    continue
                if len(fields) != 7:
                    print(f"FAIL {args.table}:{number}: unread slack row")
                    return 1
                try:
                    slack = float(fields[4])
                except ValueError:
                    print(f"FAIL {args.table}:{number}: unread slack {fields[4]!r}")
                    return 1
                kind, end, start = fields[2], fields[5], fields[6]
                name = classify(kind, end, start, clocks)
                rows += 1
                counts[name] = counts.get(name, 0) + 1
                moved_slack = slack - shift(name, end, start, clocks, args) if moved else slack
                if name not in worst or moved_slack < worst[name][1]:
                    worst[name] = (slack, moved_slack, end, start)
    except OSError as error:
        print(f"FAIL cannot read {args.table}: {error}")
        return 1
    if rows == 0:
        print(f"FAIL no setup row in {args.table}")
        return 1
    header = f"{'class':46s} {'ends':>6s} {'slack':>7s}"
    if moved:
        header += f" {'at ' + format(args.period_to, 'g'):>8s}"
    print(header + "  worst endpoint <- startpoint")
    for name in sorted(worst, key=lambda key: worst[key][1]):
        slack, moved_slack, end, start = worst[name]
        line = f"{name:46s} {counts[name]:6d} {slack:7.3f}"
        if moved:
            line += f" {moved_slack:8.3f}"
        print(f"{line}  {end} <- {start}")
    print(f"{rows} endpoints in {len(worst)} classes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
