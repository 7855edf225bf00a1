# Muscari-FEC

Muscari-FEC is the forward error correction block of a DVB-S/DSS set-top demodulator, built in IHP
SG13G2 at 130 MHz. It takes soft QPSK symbols, finds the code rate, puncture phase and mapping,
decodes them in three passes of K = 7 Viterbi decoding, Forney deinterleaving and RS(204,188) /
RS(146,130) errors-and-erasures decoding, pins the trellis of each later pass with the bytes that
the pass before corrected, and drives an 8-bit transport stream. Configuration, lock status and
counters sit behind 32-bit APB4. The block is one flat level, `muscari_fec`, with 22 SRAMs at
`NUM_PASSES` = 3. A two-pass derivative of the same RTL, `muscari_fec_2pass`, has 13 SRAMs on an
outline of its own.

![Routed layout](runs/routed_small.png)

The routed base layout of release 1.3, 3044 x 2039 um die (Metal2 to Metal5 wires; the larger picture is
`runs/routed.png`, both drawn by `flow/route_picture.tcl`). Three delay-line macros line each long
edge, a head macro stands over each pass column, and each column holds its Viterbi sandwich
(survivor banks above and below the add-compare-select array) with the deinterleaver and codeword
buffer at its foot. The decaps are drawn in `runs/decaps.png` (`flow/decap_picture.py`), the spare
pool and the spares that the ECO uses in `runs/spares.png` (`checks/spare_picture.py`). The 150 MHz
grade has the same floorplan (`runs/routed_150.png`). The two-pass derivative's layout is
`runs/routed_2pass.png`: its two columns stand between a north and a south row of delay macros, with
the reinterleaver in the south row between the two columns' feet.

## Release 1.5

Release 1.5 adds the two-pass derivative beside the three configurations of release 1.4, whose
routed DEFs equal release 1.4's byte for byte. The two-pass derivative, `muscari_fec_2pass`, is the
block's RTL with `NUM_PASSES` = 2: one Viterbi decoder, deinterleaver, Reed-Solomon decoder and
feedback path fewer, 13 SRAMs, the same 130 Mbit/s and the third pass's coding gain given up, 0.04
to 0.2 dB on the model's rate 1/2 stream at packet error rates of 0.1 to 0.01 (specification,
Two-pass derivative). It is built with `make NUM_PASSES=2` in `build/muscari_fec_2pass/` and signed off against
`signoff/muscari_fec_2pass.limits.toml`: 7.692 ns, 60 ps of hold uncertainty and a 1.0 ns transition
limit from the first database, 91.0 mW, a die of at most 3.8 mm2 at an aspect of 1.45 to 1.55. It
ships as one revision. The flow, the SDC and the sign-off configuration come from the block's sources
with settings (`flow/passes_2.tcl`, the SDC's variables, the Makefile's pass count); the RTL's pass
count now defaults to a define, which the derivative's design file sets for the bench, and the
three-pass netlist did not change.

- Floorplan. A die of 2360.0 x 1579.5 um (3,727,620 um2, aspect 1.494), starting at 58.10%; the
  arrangement (`flow/floorplan_passes_2.tcl`) puts pass 1's column in the west and pass 2's in the
  east, the delay line's four macros in the corners and the reinterleaver between the feet. The
  pins keep the block's sides and order along each edge (`flow/released_pin_order.csv`).
- Closure. The first build met every target but the register arrival spread (0.300 ns against 0.287);
  a 50 ps skew bound on the tree builder brought it to 0.207 ns. An independent review (design
  review D1 to D14) found the pins out of the released order and the droop budget measured on the
  wrong build; both are fixed. Every path class has over 1.2 ns of setup slack at 130 MHz
  (`runs/derivative_2pass.rst`).
- Function. The locked testbench compares a case with the model only at the case's own pass count,
  so each three-pass case has a two-pass twin (`tests/cases/*_2pass.*`), and the derivative's bench
  runs them (`tests/bench_2pass.txt`); the reset crossing test cannot run at two passes (see What is
  open).

Every figure below comes from the release run of `make signoff` on a clean checkout of commit
9f254da beside the locked limits (`runs/release_1_5.rst`), which built all four configurations and
ran the project's checks and the sign-off command on each. The derivative's whole DRC deck and
density deck ran on the main build, whose routed DEF equals the release run's byte for byte. Later
commits add records and documents only.

All four configurations give **SIGNOFF PASS**: `muscari_fec_2pass`, `muscari_fec_150` and
`muscari_fec` with 29 checks passed and `muscari_fec_eco` with 30, and the project's own checks
passed on each (the release 1.3 list, with the register arrival spread for all but the ECO and the
pin order for the base and the derivative). The hand-off's timing-model comparison of the derivative
misses on one arc (see What is open). The released configurations gave release 1.4's figures again
(the table under Release 1.4), and the base's column below repeats them.

| target | required | two-pass derivative | 130 MHz base (release 1.5 run) |
|---|---|---|---|
| decoded throughput (workload) | at least 129 Mbit/s | 130.01 Mbit/s | 130.01 Mbit/s |
| power (workload, typical corner) | at most 91.0 mW | 81.10 mW | 120.13 mW |
| setup, func, slow / typical / fast | 0 or better at 7.692 ns | +1.405 / +2.920 / +3.297 ns | +0.862 / +3.178 / +3.608 ns |
| setup, shift, slow / typical / fast | 0 or better | +2.397 / +4.201 / +5.197 ns | +5.128 / +5.918 / +6.346 ns |
| hold, func and shift, slow / typical / fast | 0 or better at 60 ps | +0.163 / +0.093 / +0.054 ns | +0.092 / +0.071 / +0.046 ns at 40 ps |
| maximum transition | 1.0 ns | within 1.0 ns | within 1.5 ns |
| clock insertion, slow corner | at most 3.0 ns | registers 2.01 to 2.19 ns (SRAMs 1.45 to 1.55 ns by the flow's clock report) | registers 2.27 to 2.44 ns |
| register arrival spread (slow corner) | at most 0.287 ns | 0.188 ns | 0.177 ns |
| hold buffers | under 2% of cell area | 1.488% (1,679 cells) | 0.765% (1,314 cells) |
| cells synthesized, placed | ceiling 130,000 | 48,654, 61,139 | 73,007, 90,415 |
| cell area | | 1,113,091 um2 | 1,666,200 um2 |
| SRAMs | 13 | 13 | 22 |
| die area, aspect | at most 3,800,000 um2, 1.45 to 1.55 | 3,727,620 um2, 1.494 | 6,206,233 um2, 1.493 |
| starting utilization | within half a point of 58% | 58.10% | 57.84% |
| static IR drop | at most 3% a rail | 0.17% (2.01 mV) | 0.12% (1.45 mV) |
| grid current density | within the LEF's limits | worst 35.1% (Metal1 in cell pins), vias 2.6% | worst 28.4%, vias 2.9% |
| decaps | the plan's need at its own droop budget | 61,958 cells, 1.95 nF of 2.19 nF (95 mV); 0.91 nF short in 143 tiles | 3.74 nF of 5.94 nF (54 mV) |
| spare pool | the released density and reach | 1,006 cells, 1.82% before the tree, reach 120 um (one bin 130 um) | 1,699 cells |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | 29 of 30 and 20 of 20 |
| coverage | 90% of lines and branches | 98.8% and 98.6% | passed |
| equivalence, scan shift (17 chains), four-state netlist run | pass | pass | pass |
| DRC with extra rules, LVS, antennas | clean | clean (862 rules, `make drc-full-derivative`, 0 markers) | clean (release 1.3's GDS, unchanged) |
| metal density | the kit's rules, once | no maximum exceeded; Metal2 to TopMetal2 under their minimums before fill | not run |
| hand-off | views and their checks | 37 of 37 views, SDC within 0.195 ps; timing models 1 of 1,560 arcs beyond 10 ps | 37 of 37 views; 0 of 3,120 arcs (base and ECO) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

### Release 1.4

Release 1.4 adds a 150 MHz speed grade, `muscari_fec_150`, beside the two 130 MHz revisions of
release 1.3, which are unchanged (their routed DEFs equal release 1.3's). The grade is the same RTL
at `NUM_PASSES` = 3 with the same 22 SRAMs, outline, pin sides, floorplan, grid and tree design, so
it takes the released abstract's slot; it has its own Liberty, SDC, netlists, SPEF and GDS. Its pins
are not in the base's order along each edge (found in release 1.5, design review D14), so the chip
routes to the grade's own abstract. It is built with `make GRADE=150` in `build/muscari_fec_150/` and signed off against
`signoff/muscari_fec_150.limits.toml`: the core clock at 6.667 ns, 60 ps of hold uncertainty and a
1.0 ns transition limit from the first database, crossings and asynchronous inputs bounded at 6.4
ns, 148.5 Mbit/s and 161.0 mW at the workload. The grade ships as one revision, with no ECO
revision. The SDC is shared: the period and the limits that follow it stand as settings at the head
of `constraints/func.sdc` and `shift.sdc`, which the grade's flow and sign-off configuration pass as
variables (`signoff/muscari_fec_150.toml`, the Makefile's `GRADE`).

- Timing budget. The specification's Timing section budgets each path class at 150 MHz from the
  130 MHz sign-off run (Budget at 150 MHz). Only the delay line's SRAM address path started short
  (-0.163 ns estimated); setup repair at the grade's period closed every class, and the RTL did not
  change. The worst class is now the depuncture lag counters (+0.457 ns). The budget was reviewed
  independently (design review, 150 MHz timing budget review, T1 to T8) and the record of the grade's
  runs is `runs/grade_150.rst`.
- Flow. The grade marks each synchronizer's first-stage wire dont_touch, since repair at 6.667 ns
  put a buffer between the two stages; it has its own decap demand table, at 150 MHz with a 36 mV
  droop budget; and its testbench and power run at its own period through a design file that make
  writes. The grade's layout runs at 4 threads so that the landing checks run both grades side by
  side.
- Decaps. The grade's need is 8.4 nF (estimate) for 36 mV, its free sites hold 3.88 nF and 3.64 nF is
  placed, so about 4.8 nF is left to the chip (2.2 nF for the 130 MHz revisions).
- Metal density. The kit's density deck ran on the grade's GDS (38 minutes at 2 threads): no
  maximum-density rule fails, and Metal2 to Metal5, TopMetal1 and TopMetal2 are under their minimum
  densities before the chip's fill (`runs/grade_150.rst`).

Every figure below comes from the release run of `make signoff` on a clean checkout of commit
3d9ed46 beside the locked limits (`runs/release_1_4.rst`), which built all three revisions and ran
the project's checks and the sign-off command on each, with the grade's whole DRC deck, density run
and hand-off beside and after it. Later commits add records and documents only. The 130 MHz
revisions' layouts equal release 1.3's (the DEFs byte for byte, the GDS but for their dates), and so
do their sign-off figures.

All three revisions give **SIGNOFF PASS**: `muscari_fec_150` and `muscari_fec` with 29 checks passed
and `muscari_fec_eco` with 30, lock and frozen among them, and the project's own checks passed on
each (see Release 1.3 for the list; the grade adds the register arrival spread).

| target | required (150 MHz grade) | 150 MHz grade | 130 MHz base | 130 MHz ECO |
|---|---|---|---|---|
| decoded throughput (workload) | at least 148.5 Mbit/s (129 at 130 MHz) | 149.97 Mbit/s | 130.01 Mbit/s | same RTL |
| power (workload, typical corner) | at most 161.0 mW (139.5 at 130 MHz) | 137.52 mW | 120.13 mW | 120.14 mW |
| setup, func, slow / typical / fast | 0 or better at 6.667 ns (7.692 ns) | +0.457 / +1.833 / +2.249 ns | +0.862 / +3.178 / +3.608 ns | +0.862 / +3.177 / +3.608 ns |
| setup, shift, slow / typical / fast | 0 or better | +2.695 / +4.110 / +4.882 ns | +5.128 / +5.918 / +6.346 ns | the same |
| hold, func and shift, slow / typical / fast | 0 or better at 60 ps (base 40 ps) | +0.187 / +0.111 / +0.054 ns | +0.092 / +0.071 / +0.046 ns at 40 ps | +0.069 / +0.049 / +0.025 ns |
| maximum transition | 1.0 ns (base 1.5 ns) | within 1.0 ns | within 1.5 ns | 0.887 ns |
| clock insertion, slow corner (sign-off's clock table) | at most 3.0 ns | registers 2.10 to 2.38 ns (SRAMs 1.53 to 1.67 ns by the flow's clock report) | registers 2.27 to 2.44 ns | frozen tree |
| register arrival spread (sign-off's clock table, slow corner) | at most 0.287 ns | 0.279 ns | 0.177 ns | frozen tree |
| hold buffers | under 2% of cell area | 0.816% (1,540 cells) | 0.765% (1,314 cells) | the base's |
| crossings and asynchronous inputs | bounded at 6.4 ns (7.0 ns) | met (worst crossing +5.06 ns) | met | met |
| cells placed (synthesized) | about 100,000 | 92,799 (73,588) | 90,415 (73,007) | 90,415 |
| cell area | | 1,685,275 um2 (+1.1%) | 1,666,200 um2 | the base's |
| decaps | the plan's need at the grade's droop budget | 115,315 cells, 3.64 nF of 8.4 nF (36 mV) | 118,065 cells, 3.74 nF of 5.94 nF (54 mV) | the base's |
| static IR drop | at most 3% a rail | 0.18% (2.12 mV) | 0.12% (1.45 mV) | 0.12% |
| grid current density | within the LEF's limits | worst 22.4% (Metal1 in cell pins), vias 3.1% | worst 28.4%, vias 2.9% | the same |
| die area, aspect, outline | at most 6,300,000 um2, 1.45 to 1.55, as released | 6,206,233 um2, 1.493, as released | the same | the same |
| starting utilization | 58% | 57.91% | 57.84% | |
| DRC with extra rules, LVS, antennas | clean | clean (862 rules, `make drc-full-grade`) | clean (release 1.3's GDS, unchanged) | clean (release 1.3's) |
| metal density | the kit's rules, once on the grade's GDS | no maximum exceeded; Metal2 to TopMetal2 under their minimums before fill | not run | not run |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | 29 of 30 and 20 of 20 | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

### Release 1.3

Release 1.3 is release 1.2's RTL, netlist, placement and clock tree, with decoupling capacitance
in the rows of the base and the supply grid's current density judged. Two revisions ship: the base,
signed off against `signoff/muscari_fec.limits.toml`, and the ECO (`muscari_fec_eco`), signed off
against `signoff/muscari_fec_eco.limits.toml` for 60 ps of hold uncertainty and a 1.0 ns transition
limit. The ECO is metal-only: it connects spare buffers of the base into nets and reroutes those
nets, and every cell, decap, fill cell, TopVia1 and TopMetal1 stays as in the base.

- Decaps. A stage between global and detailed routing fills free sites by the specification's decap
  plan (Power, Decoupling capacitance): 118,065 cells (103,204 `sg13g2_decap_8`, 14,861
  `sg13g2_decap_4`), 1.42 mm2, about 3.74 nF at the slow corner (an estimate from AC runs of the kit's
  netlists), 87.5 uW of leakage at the typical corner. The plan asks for 5.94 nF (estimate) for a droop
  of 54 mV, the most that the slow corner's setup margin absorbs, so it is not met inside the block
  and about 2.2 nF is left to the chip (`runs/decap_plan.rst`). The kit's M1.b rule, which the flow
  used to cite against decaps, shows no marker with decaps placed before or after routing, since
  signals route on Metal2 and above.
- Current density. `checks/current_density.py` judges every supply segment and via of sign-off's
  current reports against the technology LEF's average limits, after each revision's sign-off run
  (`runs/current_density.rst`).
- ECO timer. The ECO's shift and free scenes now follow each round's extraction; in release 1.2 they
  kept the base's wires, which made two ACS nets read 1.09 and 1.15 ns where sign-off read 0.891 ns
  (`runs/eco_transitions.rst`).

Every figure below comes from the release run of `make signoff` on a clean checkout of commit
bd2e1b7 beside the locked limits (`runs/release_1_3.rst`), which built both revisions and ran the
project's checks and the sign-off command on each, with `make drc-full` (the kit's whole DRC deck,
extra rules included) beside it on both GDS. The ECO's sign-off run was stopped by the machine's
out-of-memory killer when another build ran beside it, and was run again alone on the same release
build, with the steps after it. Later commits add records and documents only.

Both revisions give **SIGNOFF PASS**: `muscari_fec` with 29 checks passed and `muscari_fec_eco`
with 30, lock and frozen among them. The project's own checks passed on both (pin comparison,
floorplan and scan, clock insertion and slew, the ECO's room, hold-buffer area, the four-state
netlist run, the equivalence proof, the scan shift through all 17 chains, the grid current density
with its bad-input run, the ECO's targets with their ten bad-input runs, and the ECO's correlation
with sign-off with its four). On the release build `make handoff` wrote and checked the views of both
revisions (37 of 37 items each, handed-off SDC within 0.32 ps of the project's), and `make check-handoff-timing` found all 3,120 model arcs within 10 ps of sign-off once the uncertainty is taken out.

| target | required | base | ECO |
|---|---|---|---|
| decoded throughput (testbench workload, last pass) | at least 129 Mbit/s | 130.01 Mbit/s | same RTL |
| power (workload, typical corner) | at most 139.5 mW | 120.13 mW (119.98 in release 1.2), of which decap leakage 0.09 mW | 120.14 mW |
| setup, func, slow corner, 230 ps uncertainty, 5% OCV | 0 or better at 7.692 ns | +0.862 ns (+1.201 in release 1.2) | +0.862 ns |
| setup, func, typical / fast corner | 0 or better | +3.178 ns / +3.608 ns | +3.177 ns / +3.608 ns |
| setup, shift, slow / typical / fast | 0 or better | +5.128 / +5.918 / +6.346 ns | +5.128 / +5.918 / +6.346 ns |
| hold, func and shift, slow / typical / fast | 0 or better at 40 ps (base), 60 ps (ECO) | +0.092 / +0.071 / +0.046 ns at 40 ps | +0.069 / +0.049 / +0.025 ns at 60 ps |
| maximum transition | 1.5 ns (base), 1.0 ns (ECO) | within 1.5 ns (sign-off) | 0.887 ns worst (sign-off) |
| clock insertion, slow corner | at most 3.0 ns | registers 2.38 to 2.57 ns, SRAMs 1.60 to 1.82 ns | unchanged (frozen tree) |
| register skew | no wider than release 1.0 | register arrivals spread 0.185 ns (0.287) | unchanged (frozen tree) |
| hold buffers | under 2% of cell area | 0.765% (1314 cells) | the base's (no spare delay cell used) |
| ECO is metal-only | no cell added, removed, moved or resized (fill and decaps included); TopVia1, TopMetal1 held |  | none; 26 spare `sg13g2_buf_4` connected, 78 nets changed, 82 rerouted, longest detour 94 um |
| spare pool | at most 2% of placed instances, reach as released | 1,699 cells, as released (reach 120 um but one bin at 130) | 1,173 spare gates left |
| decaps | the plan's need, a stage before detailed routing | 118,065 cells, 3.74 nF (estimate) of 5.94 nF needed; 3.95 nF of free sites | the base's |
| grid current density | within the technology LEF's average limits | worst 28.4% (Metal1 in cell pins), vias 2.9% | the same |
| macros and clock tree in the ECO | unchanged |  | unchanged (sign-off frozen) |
| die area | at most 6,300,000 um2 | 6,206,233 um2 (3044.48 x 2038.52 um) | same outline |
| outline | as released (3044.48 x 2038.52 um) | as released | as released |
| die aspect | 1.45 to 1.55 | 1.493 | 1.493 |
| starting utilization | 58% | 57.84% (64.16% of cells as routed, 80% with the decaps) |  |
| static IR drop | at most 3% a rail | 0.12% (1.45 mV) | 0.12% (1.45 mV) |
| DRC (main and extra rules), LVS, antennas | clean | clean (862 rules, `make drc-full`) | clean (862 rules, `make drc-full`) |
| cells | about 100,000 | 73,007 synthesized at 3 passes, the nearer of 2 and 3 (48,924 at 2 in `runs/synthesis_size.rst`), 90,415 placed with the spares | 90,415 placed |
| SRAMs | 22 | 22 | 22 |
| pins | symbols west, stream east, APB north | as required, every port but the clocks buffered at its pin | unchanged |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | Metal2 to Metal5 changed only |
| coverage | 90% of lines and branches | 98.7% and 98.5% | same RTL |
| mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The port skew of `clk` is 0.071 ns (bar 0.5 ns), and the clock slew at the registers 75 ps at
typical (bar 150 ps).

### Earlier releases

- Release 1.2 (commit 7abe3d4, `runs/release_1_2.rst`): the spare pool, the metal-only ECO (27 spare
  buffers connected, no cell changed) and the flow's extraction made sign-off's, both revisions
  SIGNOFF PASS at 120.0 mW.
- Release 1.1.1 (commit 9ba00ed, `runs/release_1_1_1.rst`): release 1.0's outline held again, the
  clock leaves sized by their registers' arrival, both revisions SIGNOFF PASS at 119.2 mW, with an
  ECO that added 135 cells and resized 24.
- Release 1.1 (commit 0608fc5, `runs/release_1_1.rst`): the clock gates of the power recovery
  (`runs/power_rtl.rst`), both revisions SIGNOFF PASS at 123.8 mW, on a die 5.28 um narrower than
  release 1.0's and with the register arrivals spread by 0.306 ns.
- Release 1.0.1 (commit c8a0a74) kept release 1.0's layouts and changed the hand-off. The SDC is
  handed off per mode and corner in plain commands, with the reference pins that sign-off's helper
  chose written out (`runs/handoff_sdc.rst`: within 0.5 ps of the project's SDC on every port group
  and crossing). The views are extracted with the LEF's via resistance, and the Liberty models'
  clock-to-output arcs carry the 5% derates (`runs/handoff_timing.rst`: all 3,120 arcs within 10 ps
  of sign-off once the stated causes are taken out). The kit's whole DRC deck found no marker in 862
  rules on either GDS of release 1.0 (`runs/drc_full_1.rst`). Its other figures are release 1.0's.
- Release 1.0 (commit c5173f8, figures from commit 60ecd1d, `runs/release_1.rst`): both revisions
  SIGNOFF PASS at 155.0 mW.

## What is open

Nothing is pending in `signoff/pending`. These are known and listed, and none of them fails a check:

- Two-pass derivative, timing models. `make NUM_PASSES=2 check-handoff-timing` fails on one arc of
  1,560: the slow model gives `apb_rdata[17]`'s early clock-to-output 10.1 ps before OpenSTA (bound
  10 ps). Every APB output of the slow model reads 8 to 10 ps early, late arcs included, with no
  extraction or derate share; the cause in the model's timer was not traced
  (`runs/derivative_2pass.rst`). Its bad-input run fails as it should.
- Two-pass derivative, reset crossing test. The locked testbench's crossing test loads the
  three-pass case `dss_pinning` and expects CONFIG to read back three passes, which the derivative
  clamps to two as its register map states. Run at two passes it failed in that comparison alone
  and passed every other group, so the derivative's bench leaves it out and runs `reset_sweep`
  without `+crossing`. No run checks the crossing's reset tables at two passes (design review D12).
  The workload's throughput and its full model comparison at two passes come from two runs, since
  the workload test always takes the three-pass case.
- Two-pass derivative, survivors. The mutants check leaves the block's pass-framing restart
  survivor and one in the feedback's erasure reference count, which can only move the reference's
  valid flag within the first 41 byte steps after a restart (reasoning, not a proof).
- Two-pass derivative, decaps and droop. The budget (95 mV) rests on the block's FO4 scale and a run
  that slows data cells only, not the clock tree's leaves in the drooping tiles (design review D10).
  The placed decaps (1.95 nF) miss 0.91 nF in the short tiles of the arrays and SRAM wrappers, and
  spread over the die they give about 105 mV; the integration notes pass 0.91 nF to the chip.
- Two-pass derivative, tree and hold. The 50 ps skew bound is an observed setting: the builder keeps
  more than the bound back for routing, and only this bound gave another tree. It cost 0.17 ns of
  setup and 1.1 mW. Hold buffers rose from 1,097 to 1,679 (1.49%) with the released pin order, for
  a reason not looked into.
- Two-pass derivative, metal density. The kit's density deck (13 minutes at 2 threads) finds no
  maximum exceeded; Metal2 to Metal5 (17.5, 19.9, 20.6 and 7.3%), TopMetal1 (5.7%) and TopMetal2 (0%)
  lie under their minimums before the chip's fill, and Metal1 (35.6%), Activ (35.2%) and GatPoly
  (21.5%) meet theirs.
- 150 MHz grade, pin order. Its pins are on the base's sides but not in the base's order along each
  edge, as release 1.4 said they were; placed in the base's order its global route left one edge
  over capacity (one attempt), so the grade stays as released and its integration notes now say
  that the chip routes to its own abstract (design review D14).
- Builds. The stage stamps are not safe against two make runs on one build folder at once: one such
  overlap rebuilt the derivative's layout (to the same result) while a sign-off run read it.

- 150 MHz grade, register arrival spread. Sign-off reads 0.279 ns against the 0.287 ns cap, 8 ps of
  margin (0.177 ns in the 130 MHz base). The tree stage reads 151 ps of skew; the rest comes with
  the repairs and routing after it. A skew bound on the tree builder made it worse (0.303 ns), and
  no tree that pulls in the earliest (`u_counters.bytes`) and latest (`gen_pass[3].u_pass.decisions`)
  groups was tried (`runs/grade_150.rst`).
- 150 MHz grade, decaps and droop. The grade's droop budget is 36 mV, from its slow-corner setup
  margin on an FO4 scale taken as linear, and its need of 8.4 nF (estimate) leaves about 4.8 nF to
  the chip. The same estimates as the base's stand behind it (SRAM capacitance counted as zero,
  burst length, edge shares, quiet-cell capacitance).
- 150 MHz grade, metal density. Metal2 to Metal5, TopMetal1 and TopMetal2 lie under the kit's minimum
  densities (global and 800 um windows) before the chip's fill; Metal1, Activ and GatPoly meet
  theirs. The 130 MHz revisions' density was not run.
- 150 MHz grade, ECO. The grade has no ECO revision; its spare pool is the base's in size and reach
  but was not exercised by an ECO at 150 MHz.
- Power work. The clock gates were not moved toward the root of their fanout and the leaves were not
  clustered anew (`runs/clock_tree_power.rst`). Regions for the logic of the design review's F1, F3
  and F4 cut the switching of those nets by 0.1 mW but cost 0.8 mW overall and widened the clock
  skew in the one layout tried, so they are off (`runs/logic_regions.rst`). The workload is a clean
  stream, so the Reed-Solomon decoders are idle almost all the time; a channel with errors draws
  more.
- Node test. At 5/6 and 6/7 the mapping `m ^ 5` at the right phase fits the code exactly as well as
  the right one, so no node test can reject it. It passes, the hunt finds no sync byte and the
  dwell drops it, which costs one dwell (65,536 steps at the reset value) when the stream's mapping
  is 4 to 7. The model's acquisition times from a mid-stream start with every rate enabled reach
  307,386 steps (DSS 6/7); most of the time is the hunt on false sync candidates (specification,
  Node sync and lock).
- Mutants. The release run's draw caught 29 of 30 and 20 of 20. The survivor, a restart condition
  in pass 1's framing, was shown unreachable.
- Pin comparison. The pins are compared by the project's own run (`make pins`), because the monitor
  reaches inside the passes, which the sign-off bench may not. The model does not pin the sync bytes
  of codewords before its first decoded one, which the RTL pins as the specification says; those
  steps are printed and not compared.
- Crossings. The reset bounds in the interface specification's reset table come from a simulation
  sweep with a margin, not from a proof. Two mutants of the handshake requests (not cleared by their
  reset) change nothing at the ports and are not caught by the reset sweep. The pending bit of
  STATUS is checked only up to edge 4 and from edge 17 after a reset.
- Floorplan. The design review's F1, F3 and F4 remain as weaknesses with positive slack: logic of
  the deinterleavers, of pass 3's Reed-Solomon decoder and of the reinterleaver into pass 3 lies up to
  1.5 mm from its macro. The SRAM taps' relay wire (F8) fell from 23.6 to 11.4 mm in release 1.1.1 and is 11.2 mm now. The die has 1.5%
  headroom under its area goal (F11).
- Decaps. The plan's need (5.94 nF, an estimate) is not met inside the block: the free sites hold
  3.95 nF, and pooled over 300 um squares the ACS arrays would droop by 111 mV at the median tile and
  242 mV at worst against the 54 mV budget. The SRAMs' own capacitance is not known and counts as
  zero, and the burst length, edge shares and quiet-cell capacitance are estimates (specification,
  Power, Decoupling capacitance). The integration notes give the chip the 2.2 nF still needed.
  Metal1 density was not checked (sign-off's drc check leaves density out); the decaps' Metal1 covers
  about half of their area.
- Timing against release 1.2. The worst setup path at the slow corner moved to a delay line's SRAM
  address path (+0.862 ns, was +1.201 ns on an ACS path): three of its nets kept their length but ran
  beside parallel wires once the decaps stood, and gained 14 to 21 fF (`runs/decap_plan.rst`).
- Current density. The ir check feeds each net over whole TopMetal1 straps, so their own current is
  not modelled and only a bound is given. The LEF gives no temperature for its limits, and the kit's
  process specification (a PDF) was not read. The mean current per cut stands for the end cuts of an
  array (`runs/current_density.rst`).
- ECO correlation. The check compares func mode only, which is why the stale shift and free scenes of
  release 1.2 went unseen; shift mode and the slew of the worst pins are not compared with sign-off.
- Spare pool. Its capacity was tried at a 70 ps hold margin: 42 endpoints at three delay-line macro
  edges found no delay cell within 150 um (`runs/eco_metal_only.rst`). Sites are chosen by cell
  area, not by routing demand, and the kit is 700 um away at worst. The logic kit and the spare
  flops can only serve a functional ECO, whose sign-off would release the frozen logic and clock tree.
- Power. The base rose by 0.8 mW against release 1.1.1, in the clock tree (`runs/release_1_2.rst`),
  and by 0.15 mW more in release 1.3, of which 0.09 mW is the decaps' leakage.
- Hand-off. The timing models leave out path exceptions with `-to` or `-through` and the clock
  uncertainty, and on the APB decode hold arcs the model's timer reads up to 33 ps more pessimistic
  than OpenSTA (`runs/handoff_timing.rst`). The integration notes say what the chip must add. The
  models were not compared with sign-off's own input driver at the ports.
- Four-state runs. The RTL run is X-optimistic; the netlist run in `make signoff` is the strong one.
  In a random start of the simulator the SRAM wrappers' access assertion can fire on the first clock
  edge, before the reset acts; no test depends on that start.

## Building, testing and hand-off

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator 5, Python 3 with
numpy, and the tools named in `tools/README.rst`. Sign-off is the installed `signoff` command,
which the project needs but does not contain; only its SIGNOFF PASS signs a revision off.

The test command, which CI runs on every landing:

    make ci

It runs three streams side by side. The 130 MHz stream runs the sign-off command's lock, design,
bench, coverage and mutants checks, the unit tests, the four-state RTL run, the pin comparison, the
flow at full size through routing and the GDS, the early sign-off on the placed layout, the
floorplan and scan check, the layout checks (clock insertion and slew, hold-buffer area, the ECO's
room), the sign-off command's layout, timing and electrical groups on the routed layout, the
equivalence proof and the scan shift through every chain, and then the ECO stage on the routed base
with its targets, its equivalence proof and its early sign-off. The 150 MHz stream runs the grade's
flow through routing, its early sign-off, its floorplan and scan check, the sign-off command's
layout, timing and electrical groups and the equivalence proof of its routed netlist, and the
two-pass stream does the same for the derivative. It closes with a line `ci: N passed, N failed`.

`make GRADE=150 TARGET` builds or checks the 150 MHz grade with any of the targets below, in
`build/muscari_fec_150/`, and `make NUM_PASSES=2 TARGET` the two-pass derivative, in
`build/muscari_fec_2pass/`.

`make signoff` rebuilds all four configurations from the sources, the 130 MHz base and then its
ECO, and beside them the 150 MHz grade and the two-pass derivative, and runs on each the project's checks (pins, floorplan, clock
tree, layout, four-state netlist, equivalence, scan shift, and for the ECO its targets against the
base with their bad-input runs) and the sign-off command's whole run. The whole runs take a lock
and go one at a time, since two together would not fit the machine's memory. After each run it
checks the register arrival spread on sign-off's tables (`check-register-spread`, all but the ECO),
judges the grid current density from its current reports (`check-current-density`, with a bad-input
run), and compares the ECO's own timer with its run on the worst endpoints
(`check-eco-correlation`, with its bad-input run). It takes over three hours.
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

`make drc-full` runs the kit's whole DRC deck, extra rules included, on both 130 MHz revisions' GDS,
each in a sign-off session of its own, `make drc-full-grade` on the grade's and `make
drc-full-derivative` on the derivative's; a release runs them beside `make signoff` (about 70
minutes at 3 threads a revision). `make GRADE=150 density` and `make NUM_PASSES=2 density` run the
kit's density deck on a configuration's GDS (about 40 and 13 minutes at 2 threads), and `make
droop-margin` with the same settings the setup margin behind the decap plan's droop budget.

`make handoff` writes the views for chip integration into `build/handoff/base/`,
`build/handoff/eco/`, for the 150 MHz grade `build/handoff/150/` (`make handoff-grade` alone) and for
the derivative `build/handoff/2pass/` (`make handoff-derivative`): GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlists,
SPEF per corner, a plain SDC per mode and corner and the list of SRAM shapes. It compares each
handed-off SDC with the project's own on the handed-off netlist and SPEF. `make
check-handoff-timing` compares the Liberty models with sign-off's port timing (`make GRADE=150
check-handoff-timing` for the grade, `make NUM_PASSES=2 check-handoff-timing` for the derivative,
each with `check-handoff-timing-bad`, its bad-input run). `doc/integration.rst`
says how to use them.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds`, `eco`, `decap-plan`, `check-current-density`,
`eco-gds`, `check-eco`, `check-eco-correlation`, `check-layout`, `layout-signoff`, `picture`, `unit`, `xcheck`,
`xcheck-netlist`, `pins`, `equivalence`, `scan-sim`, `early`, `check-floorplan`, `function`.
`python3 -m model.cases` regenerates the cases.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and pin monitor; `tb/unit/` unit testbenches; `tb/xcheck/` four-state run; `tb/scan/` scan shift |
| `model/` | reference model (Python 3, numpy); `tests/model/` its self-tests |
| `tests/cases/` | testbench cases generated by `model/cases.py` (the two-pass twins as `*_2pass.*`); `tests/bench_2pass.txt` the derivative's bench runs |
| `constraints/` | SDC by mode, with the grade's settings at its head; `constraints/eco/` those of the ECO |
| `flow/` | floorplan, scan, power grid, placement, spare cells, clock tree, routing, decap plan and stage, extraction, ECO and hand-off scripts |
| `tools/` | everything tied to the team's own synthesis, layout, simulation and equivalence tools, see `tools/README.rst` |
| `signoff/` | sign-off configurations of the four configurations, the locked limits and the open items |
| `checks/` | the project's own checks (floorplan and scan, layout, ECO targets and correlation, grid current density, hand-off views, landing checks) and the spare plan's map and picture |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | table and records of the layout, ECO and sign-off runs |
