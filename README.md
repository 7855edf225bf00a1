# Muscari-FEC

Muscari-FEC is the forward error correction block of a DVB-S/DSS set-top demodulator, built in IHP
SG13G2 at 130 MHz. It takes soft QPSK symbols, finds the code rate, puncture phase and mapping,
decodes them in three passes of K = 7 Viterbi decoding, Forney deinterleaving and RS(204,188) /
RS(146,130) errors-and-erasures decoding, pins the trellis of each later pass with the bytes that
the pass before corrected, and drives an 8-bit transport stream. Configuration, lock status and
counters sit behind 32-bit APB4. The block is one flat level, `muscari_fec`, with 22 SRAMs at
`NUM_PASSES` = 3.

![Routed layout](runs/routed_small.png)

The routed base layout, 3044 x 2039 um die (Metal2 to Metal5 wires; the larger picture is
`runs/routed.png`, both drawn by `flow/route_picture.tcl`). Three delay-line macros line each long
edge, a head macro stands over each pass column, and each column holds its Viterbi sandwich
(survivor banks above and below the add-compare-select array) with the deinterleaver and codeword
buffer at its foot.

## Release 1.0

This is release 1.0. Two revisions ship: the base, signed off against
`signoff/muscari_fec.limits.toml`, and the hold and transition ECO (`muscari_fec_eco`), the base's
routed database repaired for 60 ps of hold uncertainty and a 1.0 ns transition limit and signed off
against `signoff/muscari_fec_eco.limits.toml`. Every figure below comes from the release run of
`make signoff` on a clean checkout of commit 60ecd1d (`runs/release_1.rst`), which built both
revisions and ran the project's checks and the sign-off command on each.

Both revisions give **SIGNOFF PASS**: `muscari_fec` with 28 checks passed and `muscari_fec_eco`
with 29, the frozen check among them. The project's own checks passed on both (pin comparison,
floorplan and scan, clock insertion and slew, the ECO's room, hold-buffer area, the four-state
netlist run, the equivalence proof, the scan shift through all 17 chains, and the ECO's targets
with their six bad-input runs). The kit's extra DRC rules were left out of the release runs, as a
release of a block over 10,000 cells does; they ran clean on sign-off 3 (`runs/signoff_3.rst`).

| target | required | base | ECO |
|---|---|---|---|
| decoded throughput (testbench workload, last pass) | at least 129 Mbit/s | 130.01 Mbit/s | same RTL |
| setup, func, slow corner, 230 ps uncertainty, 5% OCV | 0 or better at 7.692 ns | +1.154 ns | +1.154 ns |
| setup, func, fast corner; shift, slow corner | 0 or better | +3.227 ns; +3.590 ns | +3.227 ns; +3.590 ns |
| hold, every mode and corner | 0 or better at 40 ps (base), 60 ps (ECO) | +0.039 ns (fast) at 40 ps | +0.057 ns (fast) at 60 ps |
| maximum transition | 1.5 ns (base), 1.0 ns (ECO) | 1.049 ns worst, one net over 1.0 ns | 0.939 ns worst |
| clock insertion, slow corner | at most 3.0 ns | registers 1.96 to 2.24 ns, SRAMs 1.19 to 1.44 ns | unchanged (frozen tree) |
| hold buffers | under 2% of cell area | 0.305% (506 cells) | 0.353% (618 cells) |
| ECO changes | under 3% of instances added or moved |  | 116 added, 4 resized, 0 moved (0.128%) |
| macros and clock tree in the ECO | unchanged |  | 22 macros, 2658 tree cells unchanged |
| die area | at most 6,300,000 um2 | 6,206,233 um2 (3044.48 x 2038.52 um) | same outline |
| die aspect | 1.45 to 1.55 | 1.493 | 1.493 |
| starting utilization | 58% | 58.05% (64.19% as routed) |  |
| static IR drop | at most 3% a rail | 0.12% (1.45 mV) | 0.12% |
| DRC (main rules), LVS, antennas | clean | clean | clean |
| power (workload, typical corner) | reported | 155.0 mW | 155.0 mW |
| cells | about 100,000 | 74,999 synthesized at 3 passes, the nearer of 2 and 3 (48,924 at 2 in `runs/synthesis_size.rst`), 90,839 placed | 90,955 placed |
| SRAMs | 22 | 22 | 22 |
| pins | symbols west, stream east, APB north | as required, every port but the clocks buffered at its pin | unchanged |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, grid Metal5 and TopMetal1 | unchanged |
| coverage | 90% of lines and branches | 98.7% and 98.8% | same RTL |
| mutants | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 (29 of 30 with commit 9c4fe3c) | same RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

## What is open

Nothing is pending in `signoff/pending`. These are known and listed, and none of them fails a check:

- Node test. At 5/6 and 6/7 the mapping `m ^ 5` at the right phase fits the code exactly as well as
  the right one, so no node test can reject it. It passes, the hunt finds no sync byte and the
  dwell drops it, which costs one dwell (65,536 steps at the reset value) when the stream's mapping
  is 4 to 7. The model's acquisition times from a mid-stream start with every rate enabled reach
  307,386 steps (DSS 6/7); most of the time is the hunt on false sync candidates (specification,
  Node sync and lock).
- Mutants. The release run's mutant draw left two survivors within the bars (28 of 30 and 20 of
  20). Bit 0 of the node limit register stuck at 0 has since got a test of its own (commit 9c4fe3c,
  run by sign-off's bench and mutants checks, 29 of 30 and 20 of 20 caught, but not by a repeat of
  the release run). The other, a restart condition in pass 1's framing, was shown unreachable.
- Pin comparison. The pins are compared by the project's own run (`make pins`), because the monitor
  reaches inside the passes, which the sign-off bench may not. The model does not pin the sync bytes
  of codewords before its first decoded one, which the RTL pins as the specification says; those
  steps are printed and not compared.
- Crossings. The reset bounds in the interface specification's reset table come from a simulation
  sweep with a margin, not from a proof. Two mutants of the handshake requests (not cleared by their
  reset) change nothing at the ports and are not caught by the reset sweep. The pending bit of
  STATUS is checked only up to edge 4 and from edge 17 after a reset.
- Floorplan. The design review's F1, F3, F4 and F8 remain as weaknesses with positive slack: logic of
  the deinterleavers, of pass 3's Reed-Solomon decoder and of the reinterleaver into pass 3 lies up to
  1.5 mm from its macro, and the far SRAM clock taps hang on 2.3 mm relay wires. The die has 1.7%
  headroom under its area goal (F11).
- DRC. Both whole runs of the release left out the kit's extra rules, as a release of a block over
  10,000 cells does; they ran clean on sign-off 3 (placement 8), not on the release layout.
- ECO. The ECO constraints are copies of the base's with the hold uncertainty and the transition
  limit changed. Since commit 1a899e4, `make check-eco` fails if they differ in anything else (seen
  failing on an added space, a changed command and a hold uncertainty of 0.04); the release run
  predates that check. The flow's extraction has one RC
  model, so the ECO's slow and fast SPEF are the same and sign-off's corner scaling (1.12 and 0.88)
  is covered by the ECO's 15% transition margin.
- Hand-off. The timing models leave out path exceptions with `-to` or `-through`, so they can be
  tighter than sign-off on the crossing bounds. On the earlier layout of placement 7 the hand-off
  timing read setup 0.10 ns under sign-off's, and the cause was not found.
- Four-state runs. The RTL run is X-optimistic; the netlist run in `make signoff` is the strong one.
  In a random start of the simulator the SRAM wrappers' access assertion can fire on the first clock edge,
  before the reset acts; no test depends on that start.

## Building, testing and hand-off

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator 5, Python 3 with
numpy, and the tools named in `tools/README.rst`. Sign-off is the installed `signoff` command,
which the project needs but does not contain; only its SIGNOFF PASS signs a revision off.

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, the unit tests,
the four-state RTL run, the pin comparison, the flow at full size through routing and the GDS, the
early sign-off on the placed layout, the floorplan and scan check, the layout checks (clock
insertion and slew, hold-buffer area, the ECO's room), the sign-off command's layout, timing and
electrical groups on the routed layout, the equivalence proof and the scan shift through every
chain, and then the ECO stage on the routed base with its targets, its equivalence proof and its
early sign-off. It closes with a line `ci: N passed, N failed`.

`make signoff` rebuilds both revisions from the sources, base and then ECO, and runs on each the
project's checks (pins, floorplan, clock tree, layout, four-state netlist, equivalence, scan shift,
and for the ECO its targets against the base with their bad-input runs) and the sign-off
command's whole run. It takes about an hour and a half at 8 threads. `make signoff SIGNOFF_FLAGS=--record` renews
`runs/signoff.csv`.

`make handoff` writes the views for chip integration into `build/handoff/base/` and
`build/handoff/eco/`: GDS, LEF abstract, Liberty at the slow, typical and fast corners, netlists,
SPEF per corner, SDC per mode and the list of SRAM shapes. `doc/integration.rst` says how to use
them.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`, `gds`, `eco`,
`eco-gds`, `check-eco`, `check-layout`, `layout-signoff`, `picture`, `unit`, `xcheck`,
`xcheck-netlist`, `pins`, `equivalence`, `scan-sim`, `early`, `check-floorplan`, `function`.
`python3 -m model.cases` regenerates the cases.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench and pin monitor; `tb/unit/` unit testbenches; `tb/xcheck/` four-state run; `tb/scan/` scan shift |
| `model/` | reference model (Python 3, numpy); `tests/model/` its self-tests |
| `tests/cases/` | testbench cases generated by `model/cases.py` |
| `constraints/` | SDC of the base by mode; `constraints/eco/` those of the ECO |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing, ECO and hand-off scripts |
| `tools/` | everything tied to the team's own synthesis, layout, simulation and equivalence tools, see `tools/README.rst` |
| `signoff/` | sign-off configurations of both revisions, the locked limits and the open items |
| `checks/` | the project's own checks (floorplan and scan, layout, ECO targets, hand-off views, landing checks) |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | table and records of the layout, ECO and sign-off runs |
