#!/usr/bin/env python3
"""Worst setup slack of each path class, from the sign-off command's timing table (sta.tsv).

Each 'slack max' row of the table names an endpoint, its worst startpoint and the slack. The rows are
sorted into the classes of the specification's timing budget (Timing, Budget at 150 MHz) by the
names of their end and start; the first class that matches takes the row. With --period-from and
--period-to the table also gives each class's slack at the other period: a single-cycle core path
moves by the difference of the periods, a read of a 512-word macro (captured two cycles on) by
twice that, a crossing by the difference of the max-delay bounds (--bound-from, --bound-to), and a
path inside the APB clock not at all. An unread row, a missing table or an empty one fails.
"""
import argparse
import re
import sys

SLOW_MACRO = re.compile(r"(u_delay\.u_segment_\d\.u_memory|u_deint\.u_memory|u_feedback\.u_memory)\.u_macro/A_DOUT")
CROSSING_START = re.compile(r"^(rst_n|presetn)$|u_config_cdc\.(held_|sent_generation|request|sender_running)"
                            r"|u_status_cdc\.(snapshot|request)")
APB = re.compile(r"^(u_regs\.|apb_|irq$|u_reset_apb\.|u_config_cdc\.(held_|sent_|request|sender_running|acknowledge_sync)"
                 r"|u_status_cdc\.(acknowledge|u_request_sync)|u_counters\.(pass_counts_apb))")

# (class, pattern on the endpoint, pattern on the startpoint); None matches anything.
CLASSES = [
    ("output ports (sym_ready 3.1, stream and scan_out 3.5 ns)", re.compile(r"^(ts_|sym_ready|scan_out)"), None),
    ("input ports (symbols and scan_in, 3.1 ns)", None, re.compile(r"^(sym_|scan_in)")),
    ("crossings and asynchronous inputs", None, CROSSING_START),
    ("APB decode and registers (pclk)", APB, None),
    ("ACS add-compare-select loop", re.compile(r"u_viterbi\.gen_butterfly\[\d+\]\.u_butterfly\.(metric|segment)_"), None),
    ("survivor bank writes", re.compile(r"u_viterbi\.u_bank_[ab]\.u_macro/"), None),
    ("survivor reads and traceback", re.compile(r"u_viterbi\.(u_traceback|u_bank_[ab]\.rdata|held|pending|write_group)"),
     None),
    ("survivor reads and traceback", None, re.compile(r"u_viterbi\.u_bank_[ab]\.u_macro/")),
    ("delay line SRAM address and control", re.compile(r"u_delay\.u_segment_\d\.u_memory\.u_macro/A_(ADDR|MEN|WEN|REN|BM)"),
     None),
    ("delay line SRAM data", re.compile(r"u_delay\.u_segment_\d\.u_memory\.u_macro/A_DIN"), None),
    ("delay line SRAM data", None, re.compile(r"u_delay\.u_segment_\d\.u_memory\.u_macro/")),
    ("delay line control", re.compile(r"^gen_delay\["), None),
    ("deinterleaver SRAM", re.compile(r"u_deint\.u_memory\.u_macro/"), None),
    ("deinterleaver SRAM", None, re.compile(r"u_deint\.u_memory\.u_macro/")),
    ("deinterleaver control", re.compile(r"u_deint\."), None),
    ("reinterleaver SRAM", re.compile(r"u_feedback\.u_memory\.u_macro/"), None),
    ("reinterleaver SRAM", None, re.compile(r"u_feedback\.u_memory\.u_macro/")),
    ("feedback and pins", re.compile(r"^gen_feedback\["), None),
    ("Reed-Solomon codeword buffer SRAM", re.compile(r"u_rs\.u_buffer\.u_macro/"), None),
    ("Reed-Solomon codeword buffer SRAM", None, re.compile(r"u_rs\.u_buffer\.u_macro/")),
    ("Reed-Solomon decoders", re.compile(r"u_rs\."), None),
    ("pass and bit error counters", re.compile(r"^u_counters\."), None),
    ("depuncture lag counters", re.compile(r"u_depuncture\.gen_lag\[\d+\]\.lag_counter"), None),
    ("node sync, depuncture and lock", re.compile(r"^u_sync\."), None),
    ("pass framing", re.compile(r"u_framing\."), None),
    ("Viterbi other", re.compile(r"u_viterbi\."), None),
    ("output", re.compile(r"^u_output\."), None),
]


def classify(kind, end, start):
    if kind in ("recovery", "removal"):
        return "reset recovery (clk and pclk)"
    for name, end_pattern, start_pattern in CLASSES:
        if end_pattern is not None and not end_pattern.search(end):
            continue
        if start_pattern is not None and not start_pattern.search(start):
            continue
        return name
    return "other"


def shift(name, start, args):
    if name == "crossings and asynchronous inputs":
        return args.bound_from - args.bound_to
    if name.startswith("APB") or start.startswith("u_reset_apb."):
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
    try:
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
                start_cell = start.rsplit("/", 1)[0] if not SLOW_MACRO.search(start) else start
                name = classify(kind, end, start_cell)
                rows += 1
                counts[name] = counts.get(name, 0) + 1
                moved_slack = slack - shift(name, start, args) if moved else slack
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
