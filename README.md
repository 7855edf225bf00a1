# Muscari-FEC

Muscari-FEC is the forward error correction block of a DVB-S/DSS set-top demodulator, built in IHP
SG13G2 at 130 MHz. It takes soft QPSK symbols, finds the code rate, puncture phase and mapping, and
decodes them in three passes of K = 7 Viterbi decoding, Forney deinterleaving and RS(204,188) /
RS(146,130) errors-and-erasures decoding. Each later pass has its trellis pinned by the bytes that
the pass before corrected. The block drives an 8-bit transport stream, and its configuration, lock
status and counters sit behind 32-bit APB4. It is one flat level with 22 SRAMs at `NUM_PASSES` = 3.

| configuration | what it is | make setting | build folder |
|---|---|---|---|
| `muscari_fec` | the 130 MHz base, first revision of the block | none | `build/muscari_fec/` |
| `muscari_fec_eco` | the base's metal-only hold and transition ECO, second revision of the block | `make eco` on the base | `build/muscari_fec_eco/` |
| `muscari_fec_150` | the 150 MHz speed grade, same RTL, outline and floorplan, one revision | `GRADE=150` | `build/muscari_fec_150/` |
| `muscari_fec_2pass` | the two-pass derivative (`NUM_PASSES` = 2, 13 SRAMs, outline of its own), one revision | `NUM_PASSES=2` | `build/muscari_fec_2pass/` |

Each configuration is signed off against its own locked limits in `signoff/`. The design is set
out in the [Muscari-FEC specification](doc/plan.rst) and the
[Muscari-FEC interface specification](doc/interface.rst), reviewed in the
[Muscari-FEC design review](doc/design_review.rst) and handed to the chip with the
[Muscari-FEC integration notes](doc/integration.rst).

![Routed layout](runs/routed_small.png)

The routed base on its 3044 x 2039 um die, with Metal2 to Metal5 wires, drawn by
`flow/route_picture.tcl` from release 1.7's layout (the main build, whose routed DEF equals the
release run's byte for byte). Three delay-line macros line each long edge, a head macro stands over each
pass column, and each column holds its Viterbi sandwich (survivor banks above and below the
add-compare-select array) with the deinterleaver and codeword buffer at its foot. The larger picture
is [runs/routed.png](runs/routed.png). The 150 MHz grade has the same floorplan
([runs/routed_150.png](runs/routed_150.png)). The two-pass derivative's two columns stand between a
north and a south row of delay macros, with the reinterleaver in the south row between the columns'
feet ([runs/routed_2pass.png](runs/routed_2pass.png)). The decaps are drawn in
[runs/decaps.png](runs/decaps.png) by `flow/decap_picture.py`, and the spare pool with the spares
that the ECO uses in [runs/spares.png](runs/spares.png) by `checks/spare_picture.py`.

## Results

Release 1.7. The figures come from the release run of `make signoff` on a clean checkout of
commit 14aa447 beside the locked limits, which made all four configurations from the sources, the
ECO on the run's own routed base included, and gave SIGNOFF PASS for each with every project check
passing ([Release 1.7: make signoff from a clean checkout](runs/release_1_7.rst)). Every
configuration was laid out again from the changed RTL ([Node sync, depuncture and status: four
faults at the ports](runs/lock_faults.rst)). The power in sustained decode with errors comes from
release 1.6's layouts and was not measured again ([Power, IR drop and decaps at a channel with
errors](runs/threshold_power.rst)), and the deadline margins from the monitor's runs on the
release's RTL ([Streams with errors](runs/threshold_streams.rst)). A cell that names another run
comes from that run. A limit in the first column holds for every configuration, and a limit in
parentheses is the configuration's own. The limits come from the locked sign-off limits and the
specification.

| figure (limit) | `muscari_fec` | `muscari_fec_eco` | `muscari_fec_150` | `muscari_fec_2pass` |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| limits: clock period, hold uncertainty, maximum transition | 7.692 ns, 40 ps, 1.5 ns | 7.692 ns, 60 ps, 1.0 ns | 6.667 ns, 60 ps, 1.0 ns | 7.692 ns, 60 ps, 1.0 ns |
| decoded throughput at the workload | 130.01 Mbit/s (at least 129) | same RTL | 149.97 Mbit/s (at least 148.5) | 130.01 Mbit/s (at least 129) |
| power at the workload, typical corner | 120.74 mW (at most 139.5) | 120.75 mW (at most 139.5) | 138.81 mW (at most 161.0) | 81.41 mW (at most 91.0) |
| power in sustained decode with errors, typical / fast corner, release 1.6 layouts (finding, not a sign-off limit) | 141.38 / 179.26 mW | 141.39 / 179.28 mW | 162.18 / 205.63 mW | 91.72 / 115.92 mW |
| Reed-Solomon decision, smallest margin to 204 byte periods, passes 1 / 2 / 3 | 114 / 51 / 124 byte periods | same RTL | same RTL | 114 / 51 byte periods |
| setup, func, slow / typical / fast (0 or better) | +1.176 / +2.900 / +3.286 ns | +1.184 / +2.901 / +3.286 ns | +0.544 / +1.945 / +2.286 ns | +1.186 / +2.896 / +3.281 ns |
| setup, shift, slow / typical / fast (0 or better) | +2.604 / +4.302 / +5.251 ns | +2.604 / +4.302 / +5.251 ns | +2.350 / +3.913 / +4.738 ns | +3.190 / +4.679 / +5.497 ns |
| hold, func and shift, slow / typical / fast (0 or better) | +0.103 / +0.063 / +0.037 ns | +0.090 / +0.059 / +0.027 ns | +0.165 / +0.100 / +0.045 ns | +0.154 / +0.091 / +0.039 ns |
| maximum transition | within 1.5 ns | 0.872 ns | within 1.0 ns | within 1.0 ns |
| register clock insertion, slow corner (at most 3.0 ns) | 2.42 to 2.68 ns | frozen tree | 2.27 to 2.55 ns | 2.12 to 2.33 ns |
| register arrival spread, slow corner (at most 0.287 ns) | 0.238 ns | frozen tree | 0.266 ns | 0.198 ns |
| hold buffers (under 2% of cell area) | 0.580% (1,123 cells) | the base's | 0.940% (1,553 cells) | 0.642% (728 cells) |
| cells synthesized, placed | 73,021, 90,709 (at most 200,000) | 90,709 placed | 74,833, 94,123 (at most 200,000) | 49,169, 60,967 (at most 130,000) |
| SRAMs | 22 | 22 | 22 | 13 |
| die area, aspect (aspect 1.45 to 1.55) | 6,206,233 um2, 1.493 (at most 6,300,000) | same outline | same outline | 3,727,620 um2, 1.494 (at most 3,800,000) |
| starting utilization (58%, within half a point) | 57.88% | the base's placement | 58.07% | 58.23% |
| static IR drop at the workload (at most 3% a rail) | 0.18% (2.16 mV) | 0.18% | 0.19% (2.23 mV) | 0.10% (1.25 mV) |
| grid current density at the workload, worst segment and via (the LEF's limits) | 25.5%, 2.7% | 25.5%, 2.7% | 39.2%, 2.8% | 24.2%, 3.0% |
| decaps placed (the plan's need at the droop budget), left to the chip tile by tile | 3.68 nF (5.94 nF at 54 mV), 3.0 nF | the base's | 3.63 nF (8.41 nF at 36 mV), 5.3 nF | 1.91 nF (2.19 nF at 95 mV), 0.9 nF |
| coverage (90% of lines and branches) | 98.5% and 98.1% | same RTL | 98.5% and 98.1% | 98.6% and 98.2% |
| mutants caught (26 of 30 and 14 of 20) | 29 of 30 and 19 of 20 | same RTL | 29 of 30 and 19 of 20 | 29 of 30 and 18 of 20 |
| equivalence, scan shift through 17 chains, four-state netlist run | pass | pass | pass | pass |
| DRC (sign-off's deck), LVS, antennas (clean) | clean | clean | clean | clean |
| whole DRC deck with extra rules, metal density | not run on release 1.7's GDS | not run | not run | not run |
| hand-off views, model arcs beyond 10 ps | 37 of 37, model arcs not compared | 37 of 37, model arcs not compared | 37 of 37, model arcs not compared | 37 of 37, 0 of 1,560 arcs |

The deadline margins of pass 2 (51) and pass 3 (124) come from the erasure decodes of the locked
erasure cases; on the streams with errors they read 117 and 203, the same as release 1.6. The
history of the releases, with each release's commit and figures, is in
[Muscari-FEC releases](doc/releases.rst).

## What is open

Nothing is pending in `signoff/pending`, no item below fails sign-off, and every project check of
the release run passed.

- Lock on a payload byte. A DSS payload byte equal to the sync byte in every packet gives a framing
  that matches every sync position, which only its codewords reject: such a false lock holds for
  about 62,000 steps (35 packets with `ts_error`) before six superframes of uncorrectable pass 1
  codewords drop it, and a relock in such a stream took up to 133,807 steps in the lock cases. The
  codeword run also drops a true lock where pass 1 fails 36 (DSS) or 48 (DVB-S) codewords in a row,
  a channel where later passes might still correct some, which no run has reached. The lock cases
  are DSS only ([Node sync, depuncture and status: four faults at the ports](runs/lock_faults.rst)).
- Pin positions. The base and the derivative keep the released pin order along each edge (the
  base now takes it from `flow/released_pin_order.csv`, as the derivative did), but the pin placer
  spaces the pins by the netlist, so against release 1.6's layouts (rebuilt from its commit) 141 of
  the base's 150 pins moved (median 6.7 um, up to 145 um) and 110 of the derivative's (median 30.7
  um, up to 80 um). The grade's pins keep the placer's order, which changed (123 moved, median 9.6
  um). The chip must route to release 1.7's abstracts. Pins fixed at the released positions were
  not tried.
- Lock benches and sign-off. The lock, status and depuncture benches probe the core's hierarchy, so
  sign-off's mutants check cannot build them on its flattened netlist. They run in the landing
  checks, and mutants in the new lock logic are judged by the locked testbench alone.
- Lock mutant. The release draw's control survivor (`state <= HUNT` in verify with bit 0 inverted,
  which gives `IDLE`) cannot change an output: `IDLE` hunts as `HUNT` does while the node test's
  pass holds, and that pass holds from the hunt's start to the next restart (reasoning, not a proof).
- Power in sustained decode. With every pass decoding a stream near the Reed-Solomon capacity
  (`capacity_r12`), every configuration drew 0.7 to 1.4% more than its power limit on release 1.6's
  layouts (base 141.38 mW against 139.5 at the typical corner), which were not measured again on
  release 1.7's (the base's workload power rose from 120.13 to 120.74 mW). Of the base's 21.3 mW above the workload, 19.1 mW is
  sustained decode itself, because the workload run averages over the time before the later passes
  decode, and 2.1 mW the errors. The limits stay measured on the workload, the integration notes
  give the chip the sustained figures, and no power recovery was started.
- Streams with errors. At the acquisition table's lowest Es/N0 the decoders correct under a third
  of a byte a codeword, so the capacity streams (1.9, 6.4 and 5.9 dB) stand for a channel near the
  code's limit. No stream reaches the erasure decode in steady state, so its power is not in the
  power figures, and its deadline margin (51 byte periods) comes from the locked erasure cases. The
  deadline monitor runs in the project's simulator only, and the pin monitor does not compile for
  the two-pass build.
- Two-pass derivative, workload. The workload test always takes the three-pass case, so the
  workload's throughput and full model comparison at two passes come from two runs. Its reset
  crossing test runs as an extra bench, which sign-off counts in coverage and mutants but not in its
  bench check, nor at a `--release` run.
- Two-pass derivative, mutants. The pass-framing restart survivor and the lock mutant above
  remain, with one in the feedback's erasure reference count that can only move the valid flag within the first 41 byte
  steps after a restart (reasoning, not a proof).
- Two-pass derivative, decaps. The 95 mV budget rests on the block's FO4 scale and a run that slows
  data cells only, not the clock leaves in the drooping tiles (design review D10). The 1.91 nF
  placed miss 0.92 nF in the arrays' and SRAM wrappers' tiles, which the integration notes pass to
  the chip (release 1.6: 0.91 nF).
- Two-pass derivative, tree and hold. The 50 ps skew bound is an observed setting (the builder keeps
  more than the bound back for routing, and only this bound gave another tree) and cost 0.17 ns of
  setup and 1.1 mW. Its hold buffers went from 1,679 in release 1.6 to 728 on the new layout, for
  a reason not looked into.
- 150 MHz grade, pin order. The pins are on the base's sides but not in its order along each edge.
  In the base's order the global route left one edge over capacity (one attempt), so the chip routes
  to the grade's own abstract (design review D14).
- 150 MHz grade, register arrival spread. 0.266 ns against the 0.287 ns cap (release 1.6: 0.279
  ns). On release 1.4's layout the tree stage read 151 ps, a skew bound made it worse (0.303 ns), and
  no tree that pulls in the earliest
  (`u_counters.bytes`) and latest (`gen_pass[3].u_pass.decisions`) groups was tried ([150 MHz grade
  record](runs/grade_150.rst)).
- 150 MHz grade, decaps. The 36 mV budget comes from the slow-corner setup margin on an FO4 scale
  taken as linear, and of the 8.4 nF need (estimate, on the base's assumptions) 3.63 nF are placed,
  5.3 nF short tile by tile on release 1.7's layout.
- 150 MHz grade, ECO. There is no ECO revision, and the spare pool was not exercised at 150 MHz.
- Metal density. On release 1.6's GDS of every configuration no maximum is exceeded, but Metal2 to Metal5,
  TopMetal1 and TopMetal2 lie under their minimums before the chip's fill (the base 18.1, 20.5, 22.2,
  7.8, 5.7 and 0%, the derivative 17.5, 19.9, 20.6, 7.3, 5.7 and 0%), while Metal1, Activ and
  GatPoly meet theirs (the base's Metal1 36.3%). The density deck and the whole DRC deck with the
  kit's extra rules were not run on release 1.7's GDS.
  Sign-off's drc check leaves density out.
- Decaps, 130 MHz. The plan's 5.94 nF (estimate) is not met: 3.68 nF are placed on release 1.7's
  base, 3.0 nF short tile by tile. On release 1.3's base the free sites held 3.95 nF, and the
  ACS arrays would droop 111 mV at the median 300 um tile and 242 mV at worst against 54 mV. SRAM
  capacitance counts as zero, and burst length, edge shares and quiet-cell capacitance are estimates
  (specification, Power, Decoupling capacitance). The integration notes give the chip 2.2 nF.
- Power work. The clock gates were not moved toward their fanout's root nor the leaves clustered
  anew ([Clock tree sized for power](runs/clock_tree_power.rst)). Regions for the logic of F1, F3
  and F4 saved 0.1 mW on those nets but cost 0.8 mW overall, so they are off ([Regions for the
  decoders' logic](runs/logic_regions.rst)).
- Node test. At 5/6 and 6/7 the mapping `m ^ 5` at the right phase fits the code as well as the
  right one, so no node test rejects it and the dwell drops it, one dwell (65,536 steps at reset)
  lost when the mapping is 4 to 7. Acquisition from a mid-stream start with every rate enabled
  reaches 307,386 steps in the model (DSS 6/7), mostly hunting false sync candidates (specification,
  Node sync and lock).
- Mutants, 130 MHz. The release draw caught 29 of 30 and 19 of 20. The survivors are a restart
  condition in pass 1's framing, shown unreachable, and the lock mutant above.
- Pin comparison. It runs in `make pins`, since the monitor reaches inside the passes, which the
  sign-off bench may not. Sync bytes of codewords before the model's first decoded one are pinned by
  the RTL as specified but only printed, not compared.
- Crossings. The reset bounds in the interface specification's reset table come from a simulation
  sweep with a margin, not a proof. Two handshake-request mutants (not cleared by reset) change
  nothing at the ports and escape the reset sweep. STATUS's pending bit is checked only up to edge 4
  and from edge 17 after a reset.
- Floorplan. Design review F1, F3 and F4 remain with positive slack. Deinterleaver, pass 3
  Reed-Solomon and reinterleaver logic lies up to 1.5 mm from its macro. The SRAM taps' relay wire
  (F8) is 11.2 mm, and the die has 1.5% headroom under its area goal (F11).
- Current density. The ir check feeds each net over whole TopMetal1 straps, so their own current is
  not modelled and only a bound is given. The LEF gives no temperature for its limits, the kit's
  process specification was not read, and the mean current per cut stands for an array's end cuts
  ([Grid current density](runs/current_density.rst)).
- ECO correlation. Only func mode is compared with sign-off, not shift mode or the slew of the worst
  pins. The ECO times the inputs of a gate one by one, as sign-off does; the base's stages keep the
  router's default, which times inputs that turn together later (68 ps on the one gate looked at),
  so the flow's own reports can read a setup path worse than sign-off
  ([Extraction and the ECO's timer against sign-off](runs/extraction_correlation.rst)).
- Spare pool. At a 70 ps hold margin, 42 endpoints at three delay-line macro edges found no delay
  cell within 150 um ([Metal-only ECO: attempts](runs/eco_metal_only.rst)). Sites follow cell area,
  not routing demand, a kit is up to 700 um away, and the kits and spare flops only serve a
  functional ECO, whose sign-off would release the frozen logic and clock tree.
- Hand-off. The timing models leave out `-to` and `-through` exceptions and the clock uncertainty,
  which the integration notes tell the chip to add. On the APB decode hold arcs they read up to 33
  ps more pessimistic than OpenSTA ([Hand-off models against sign-off](runs/handoff_timing.rst)),
  and they were not compared with sign-off's own input driver at the ports. Their clock-to-output
  tables count the block's output net as the pin's capacitance, so a chip timer must add it to its
  load ([Timing models: the derivative's early APB outputs](runs/handoff_timing_load.rst)).
- Four-state runs. The RTL run is X-optimistic, and the netlist run in `make signoff` is the strong
  one. From a random start the SRAM wrappers' access assertion can fire on the first clock edge,
  before the reset acts, and no test depends on that start.
- Builds. The stage stamps are not safe against two make runs on one build folder at once. One such
  overlap rebuilt the derivative's layout (to the same result) while a sign-off run read it.

## Building, testing and hand-off

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator 5, Python 3 with
numpy, and the tools for synthesis, layout, simulation and equivalence that
[Team tools](tools/README.rst) names, with their versions and the step each runs. Sign-off is the
machine's installed `signoff` command, which the project needs but does not contain. Only its
SIGNOFF PASS signs a revision off.

The test command, which CI runs on every landing (`.ci/run` calls it):

    make ci

It runs three streams side by side and closes with a line `ci: N passed, N failed`. The 130 MHz
stream runs the sign-off command's lock, design, bench, coverage and mutants checks, the unit
tests, the four-state RTL run, the streams with errors, the lock, status and depuncture tests, the
lock cases, the pin comparison, the flow at full size through routing and the
GDS, the early sign-off on the placed layout, the floorplan and scan check, the layout checks
(clock insertion and slew, hold-buffer area, the ECO's room), the sign-off command's layout, timing
and electrical groups on the routed layout, the equivalence proof and the scan shift through every
chain. It then runs the ECO stage on the routed base with its targets, its equivalence proof and its
early sign-off. The 150 MHz stream runs the grade's flow through routing, its early sign-off, its
floorplan and scan check, the sign-off command's layout, timing and electrical groups and the
equivalence proof of its routed netlist, and the two-pass stream does the same for the derivative,
after its streams with errors, lock tests and lock cases.

`make GRADE=150 TARGET` builds or checks the 150 MHz grade with any of the targets below, and
`make NUM_PASSES=2 TARGET` the two-pass derivative.

`make signoff` rebuilds all four configurations from the sources, the 130 MHz base and then its
ECO, and beside them the 150 MHz grade and the two-pass derivative. On each it runs the project's
checks (pins, floorplan, clock tree, layout, four-state netlist, equivalence, scan shift, and for
the ECO its targets against the base with their bad-input runs) and the sign-off command's whole
run. The whole runs take a lock and go one at a time, since two together would not fit the
machine's memory. After each run it checks the register arrival spread on sign-off's tables
(`check-register-spread`, all but the ECO), judges the grid current density from its current
reports (`check-current-density`, with a bad-input run), and compares the ECO's own timer with its
run on the worst endpoints (`check-eco-correlation`, with its bad-input run). The release run took
12,130 s at `SIGNOFF_THREADS=10`. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.

`make drc-full` runs the kit's whole DRC deck, extra rules included, on both 130 MHz revisions' GDS,
each in a sign-off run of its own, `make drc-full-grade` on the grade's and
`make drc-full-derivative` on the derivative's. A release runs them beside `make signoff` (about 70
minutes at 3 threads a revision). `make GRADE=150 density` and `make NUM_PASSES=2 density` run the
kit's density deck on a configuration's GDS (about 40 and 13 minutes at 2 threads), and
`make droop-margin` with the same settings finds the setup margin behind the decap plan's droop
budget.

`make handoff` writes the views for chip integration into `build/handoff/base/` and
`build/handoff/eco/`, for the 150 MHz grade into `build/handoff/150/` (`make handoff-grade` alone)
and for the derivative into `build/handoff/2pass/` (`make handoff-derivative`). The views are the
GDS, the LEF abstract, Liberty at the slow, typical and fast corners, netlists, SPEF per corner, a
plain SDC per mode and corner and the list of SRAM shapes. Each handed-off SDC is compared with the
project's own on the handed-off netlist and SPEF. `make check-handoff-timing` compares the Liberty
models with sign-off's port timing (`make GRADE=150 check-handoff-timing` for the grade,
`make NUM_PASSES=2 check-handoff-timing` for the derivative, each with `check-handoff-timing-bad`,
its bad-input run). The [Muscari-FEC integration notes](doc/integration.rst) say how to use the
views.

`make lock-status` runs the lock, status and depuncture tests (`tb/lock/lock_status_tb.sv`, on
stimulus in `tests/cases/` that `python3 -m model.lock_stimulus` writes from the model), and
`make lock-runs` the lock cases (`tb/lock/lock_cases_tb.sv` on `tests/bench_lock.txt`,
`python3 -m model.cases --lock` writes them), whose every hypothesis restart is compared with the
model's attempts. Both take `NUM_PASSES=2`.

`make threshold-runs` runs the sign-off testbench on the streams with errors with the Reed-Solomon
deadline monitor beside it (`make NUM_PASSES=2 threshold-runs` on the two-pass twins,
`threshold-runs-bad` its bad-input run); the landing checks run them. `make threshold-power` runs
sign-off's power and drop checks on a routed layout at another stream's activity
(`ACTIVITY_STREAM`, `ACTIVITY_CORNER`, `ACTIVITY_FROM_STEP`, `ACTIVITY_TO_STEP`) and splits the power
by class, and `make threshold-grid` then gives the current density and the decap need per tile at
that activity. `make density` runs the kit's density deck on the base's GDS (about 30 minutes at 2
threads).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds`, `eco`,
`decap-plan`, `check-current-density`, `eco-gds`, `check-eco`, `check-eco-correlation`,
`check-layout`, `layout-signoff`, `picture`, `unit`, `xcheck`, `xcheck-netlist`, `pins`,
`equivalence`, `scan-sim`, `early`, `check-floorplan`, `function`. `python3 -m model.cases`
regenerates the cases.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and pin monitor, with unit benches, the four-state run and the scan shift below it |
| `model/` | reference model (Python 3, numpy), self-tested in `tests/model/` |
| `tests/cases/` | cases generated by the model, with the two-pass twins as `*_2pass.*`, and the stimulus of the lock, status and depuncture tests (`model/lock_stimulus.py`) |
| `constraints/` | SDC by mode, with the ECO's in `constraints/eco/` |
| `flow/` | floorplan, power grid, placement, spares, clock tree, routing, decaps, extraction, ECO and hand-off scripts |
| `tools/` | everything tied to the team's synthesis, layout, simulation and equivalence tools, described in [Team tools](tools/README.rst) |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `checks/` | the project's own checks and the landing checks |
| `doc/` | specification, interface specification, design review, integration notes, releases |
| `runs/` | the runs table and the records of the runs |
