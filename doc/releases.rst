Muscari-FEC releases
====================

Muscari-FEC ships as the 130 MHz base and its metal-only ECO revision, joined by the 150 MHz grade
in release 1.4 and the two-pass derivative in release 1.5. A release's figures come from its release
run of ``make signoff`` on a clean checkout beside the locked limits, and the release's record in
the Runs table keeps the run's lines. The newest release comes first.

Release 1.7
-----------

Release 1.7 mends four faults at the block's ports, in RTL that every configuration shares, and
lays every configuration out again (record: Node sync, depuncture and status: four faults at the
ports).

- Lock on a payload byte. In DSS a lock built on a payload byte at offset 322 or 696 was never
  lost, since the locked score did not count the stream's own framing, and a payload byte equal to
  the sync byte in every packet could tie the framings in verify for good or hold a false lock.
  While locked, DSS now scores every framing that shares a sync position with the locked one, six
  superframes of uncorrectable pass 1 codewords drop a lock, and a verify superframe that ties ends
  the candidate. The specification's Verify and Locked entries and the model say the same.
- Rate 1/2 at puncture phase 1 took a symbol on three clocks of four; the depuncture buffer now
  holds 16 entries and grants while at most 7 bits are held, so it takes one a clock.
- STATUS showed the old superframe phase for two clocks after a loss, and a lock on the dwell's last
  step for about 20 clocks (setting IRQ_STATUS bit 0). Neither shows now.
- Tests. Lock cases beside the locked ones (``make lock-runs``, every restart compared with the
  model's attempts) and three port-level tests (``make lock-status``) fail on the earlier RTL and
  pass on the mend. The locked testbench and cases are unchanged and pass.
- Layout. The base now takes the released pin order from its file, as the derivative does, since
  the pin placer's order follows the netlist. The pins' positions moved against release 1.6 in
  every configuration, and the grade's order changed, so the chip routes to release 1.7's
  abstracts. The ECO's transition repair now also takes a net whose loads lie too close for a spare
  between them (one net at 1.101 ns against 1.0).
- ECO timing. The ECO stage and its target check time the inputs of a gate one by one, as
  sign-off's timer does. The router's default, which times inputs that turn together later, had
  put two setup endpoints of the depuncture unit 70 ps below sign-off's reading, and the ECO's
  correlation check failed on them. The ECO's layout did not change.

The release run on a clean checkout of commit 14aa447 made all four configurations, the ECO on the
run's own routed base included, and gives **SIGNOFF PASS** for ``muscari_fec_2pass``,
``muscari_fec`` and ``muscari_fec_150`` with 29 checks each and for ``muscari_fec_eco`` with 30,
with every project check passing. The figures are in the README and the release 1.7 record. The
timing at the slow corner: base +1.176 ns setup and +0.103 ns hold, grade +0.544 and +0.165 ns,
derivative +1.186 and +0.154 ns; power at the workload 120.74, 138.81 and 81.41 mW.

Release 1.6
-----------

Release 1.6 changes no RTL, flow, constraint or layout: the four routed DEFs of its release run
equal release 1.5's byte for byte. It measures the block at a channel with errors and closes
smaller items of the hand-off.

- Streams with errors. Streams at the lowest Es/N0 of the acquisition table (rate 1/2 at 3.0 dB,
  7/8 at 7.5 dB, DSS 6/7 at 7.0 dB) load pass 1's Reed-Solomon decoder with under a third of a byte
  a codeword, so streams near its capacity were added (1.9, 6.4 and 5.9 dB: 5.1 to 5.9 bytes a
  codeword, 6 to 17% uncorrectable, whose flags reach pass 2). All twelve streams and twins pass the
  sign-off testbench with the model comparison, and a deadline monitor finds the smallest decision
  margins at 114, 117 and 203 byte periods in passes 1 to 3, and 51 in pass 2's erasure decode of
  the locked cases (record: Streams with errors).
- Power at a channel with errors. In sustained decode of ``capacity_r12`` the base draws 141.38 mW,
  the ECO 141.39, the grade 162.18 and the derivative 91.72 mW at the typical corner, each 0.7 to
  1.4% over its limit, which stays measured on the workload. Of the base's 21.3 mW over the
  workload, 19.1 mW is sustained decode itself and 2.1 mW the errors. At the fast corner, which draws
  the most current, the base draws 179.26 mW (135.8 mA). Drop stays under 0.2% and current density
  under 39% of the LEF's limits, so the grid was not changed. The decap plan at that activity leaves
  3.9, 6.6 and 1.1 nF to the chip (record: Power, IR drop and decaps at a channel with errors).
- Two-pass reset crossing. The derivative's sign-off configuration runs the crossing test as an
  extra bench set up on ``dss_pinning_2pass`` (design review D12 fixed).
- Timing models. The derivative's miss was the comparison's reading, which left out the model pin's
  capacitance; with it, 0 of 6,240 arcs exceed 10 ps over the four configurations.
- Density. The kit's density deck on the base's and the ECO's GDS finds no maximum exceeded.
- Corrections. The base's typical and fast setup slack and its shift-mode setup slack had been
  carried from release 1.3 in the release notes since; the release 1.5 and 1.6 reports read
  +2.852 and +3.235 ns, and +3.035, +4.571 and +5.408 ns in shift mode.

The release run on a clean checkout of commit 091d7e7 gives **SIGNOFF PASS** for
``muscari_fec_2pass``, ``muscari_fec`` and ``muscari_fec_150`` with 29 checks each and for
``muscari_fec_eco`` with 30, with every project check passing (release 1.6 record). Its
figures are those of release 1.5 and are given in the README.

Release 1.5
-----------

Release 1.5 adds the two-pass derivative beside the three configurations of release 1.4, whose
routed DEFs equal release 1.4's byte for byte. The two-pass derivative, ``muscari_fec_2pass``, is
the block's RTL with ``NUM_PASSES`` = 2. It has one Viterbi decoder, deinterleaver, Reed-Solomon
decoder and feedback path fewer and 13 SRAMs, and it keeps the 130 Mbit/s. It gives up the third
pass's coding gain, 0.04 to 0.2 dB on the model's rate 1/2 stream at packet error rates of 0.1 to
0.01 (specification, Two-pass derivative). It is built with ``make NUM_PASSES=2`` in
``build/muscari_fec_2pass/`` and signed off against ``signoff/muscari_fec_2pass.limits.toml`` at
7.692 ns, with 60 ps of hold uncertainty and a 1.0 ns transition limit from the first database, 91.0
mW and a die of at most 3.8 mm2 at an aspect of 1.45 to 1.55. It ships as one revision. The flow,
the SDC and the sign-off configuration come from the block's sources with settings
(``flow/passes_2.tcl``, the SDC's variables, the Makefile's pass count). The RTL's pass count now
defaults to a define, which the derivative's design file sets for the bench, and the three-pass
netlist did not change.

- Floorplan. The die is 2360.0 x 1579.5 um (3,727,620 um2, aspect 1.494) and starts at 58.10%. The
  arrangement (``flow/floorplan_passes_2.tcl``) puts pass 1's column in the west and pass 2's in the
  east, the delay line's four macros in the corners and the reinterleaver between the feet. The pins
  keep the block's sides and order along each edge (``flow/released_pin_order.csv``).
- Closure. The first build met every target but the register arrival spread (0.300 ns against
  0.287), and a 50 ps skew bound on the tree builder brought it to 0.207 ns. An independent review
  (design review D1 to D14) found the pins out of the released order and the droop budget measured
  on the wrong build, and both are fixed. Every path class has over 1.2 ns of setup slack at 130 MHz
  (the derivative's build record).
- Function. The locked testbench compares a case with the model only at the case's own pass count,
  so each three-pass case has a two-pass twin (``tests/cases/*_2pass.*``), and the derivative's
  bench runs them (``tests/bench_2pass.txt``). The reset crossing test cannot run at two passes and
  stays open.

The release run on a clean checkout of commit 9f254da built all four configurations and ran the
project's checks and the sign-off command on each (release 1.5 record). The derivative's whole DRC
deck and density deck ran on the main build, whose routed DEF equals the release run's byte for
byte. Later commits add records and documents only.

All four configurations give **SIGNOFF PASS**: ``muscari_fec_2pass``, ``muscari_fec_150`` and
``muscari_fec`` with 29 checks passed and ``muscari_fec_eco`` with 30. The project's own checks
passed on each (the release 1.3 list, with the register arrival spread for all but the ECO and the
pin order for the base and the derivative). The hand-off's timing-model comparison of the derivative
misses on one arc, which stays open. The released configurations gave release 1.4's figures again
(the table under Release 1.4), and the base's column below repeats them.

.. list-table:: Release 1.5 sign-off figures
   :header-rows: 1

   * - target
     - required (two-pass derivative)
     - two-pass derivative
     - 130 MHz base (release 1.5 run)
   * - decoded throughput (workload)
     - at least 129 Mbit/s
     - 130.01 Mbit/s
     - 130.01 Mbit/s
   * - power (workload, typical corner)
     - at most 91.0 mW
     - 81.10 mW
     - 120.13 mW
   * - setup, func, slow / typical / fast
     - 0 or better at 7.692 ns
     - +1.405 / +2.920 / +3.297 ns
     - +0.862 / +2.852 / +3.235 ns (given as +3.178 / +3.608 until release 1.6)
   * - setup, shift, slow / typical / fast
     - 0 or better
     - +2.397 / +4.201 / +5.197 ns
     - +3.035 / +4.571 / +5.408 ns (given as +5.128 / +5.918 / +6.346 until release 1.6)
   * - hold, func and shift, slow / typical / fast
     - 0 or better at 60 ps
     - +0.163 / +0.093 / +0.054 ns
     - +0.092 / +0.071 / +0.046 ns at 40 ps
   * - maximum transition
     - 1.0 ns
     - within 1.0 ns
     - within 1.5 ns
   * - clock insertion, slow corner
     - at most 3.0 ns
     - registers 2.01 to 2.19 ns (SRAMs 1.45 to 1.55 ns by the flow's clock report)
     - registers 2.27 to 2.44 ns
   * - register arrival spread (slow corner)
     - at most 0.287 ns
     - 0.188 ns
     - 0.177 ns
   * - hold buffers
     - under 2% of cell area
     - 1.488% (1,679 cells)
     - 0.765% (1,314 cells)
   * - cells synthesized, placed
     - ceiling 130,000
     - 48,654, 61,139
     - 73,007, 90,415
   * - cell area
     -
     - 1,113,091 um2
     - 1,666,200 um2
   * - SRAMs
     - 13
     - 13
     - 22
   * - die area, aspect
     - at most 3,800,000 um2, 1.45 to 1.55
     - 3,727,620 um2, 1.494
     - 6,206,233 um2, 1.493
   * - starting utilization
     - within half a point of 58%
     - 58.10%
     - 57.84%
   * - static IR drop
     - at most 3% a rail
     - 0.17% (2.01 mV)
     - 0.12% (1.45 mV)
   * - grid current density
     - within the LEF's limits
     - worst 35.1% (Metal1 in cell pins), vias 2.6%
     - worst 28.4%, vias 2.9%
   * - decaps
     - the plan's need at its own droop budget
     - 61,958 cells, 1.95 nF of 2.19 nF (95 mV); 0.91 nF short in 143 tiles
     - 3.74 nF of 5.94 nF (54 mV)
   * - spare pool
     - the released density and reach
     - 1,006 cells, 1.82% before the tree, reach 120 um (one bin 130 um)
     - 1,699 cells
   * - mutants
     - 26 of 30 and 14 of 20
     - 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20
   * - coverage
     - 90% of lines and branches
     - 98.8% and 98.6%
     - passed
   * - equivalence, scan shift (17 chains), four-state netlist run
     - pass
     - pass
     - pass
   * - DRC with extra rules, LVS, antennas
     - clean
     - clean (862 rules, ``make drc-full-derivative``, 0 markers)
     - clean (release 1.3's GDS, unchanged)
   * - metal density
     - the kit's rules, once
     - no maximum exceeded; Metal2 to TopMetal2 under their minimums before fill
     - not run
   * - hand-off
     - views and their checks
     - 37 of 37 views, SDC within 0.195 ps; timing models 1 of 1,560 arcs beyond 10 ps
     - 37 of 37 views; 0 of 3,120 arcs (base and ECO)
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Release 1.4
-----------

Release 1.4 adds a 150 MHz speed grade, ``muscari_fec_150``, beside the two 130 MHz revisions of
release 1.3, which are unchanged (their routed DEFs equal release 1.3's). The grade is the same RTL
at ``NUM_PASSES`` = 3 with the same 22 SRAMs, outline, pin sides, floorplan, grid and tree design,
so it takes the released abstract's slot. It has its own Liberty, SDC, netlists, SPEF and GDS. Its
pins are not in the base's order along each edge (found in release 1.5, design review D14), so the
chip routes to the grade's own abstract. It is built with ``make GRADE=150`` in
``build/muscari_fec_150/`` and signed off against ``signoff/muscari_fec_150.limits.toml``, with the
core clock at 6.667 ns, 60 ps of hold uncertainty and a 1.0 ns transition limit from the first
database, crossings and asynchronous inputs bounded at 6.4 ns, and 148.5 Mbit/s and 161.0 mW at the
workload. The grade ships as one revision, with no ECO revision. Both grades use one SDC. The period
and the limits that follow it stand as settings at the head of ``constraints/func.sdc`` and
``shift.sdc``, which the grade's flow and sign-off configuration pass as variables
(``signoff/muscari_fec_150.toml``, the Makefile's ``GRADE``).

- Timing budget. The specification's Timing section budgets each path class at 150 MHz from the 130
  MHz sign-off run (Budget at 150 MHz). Only the delay line's SRAM address path started short
  (-0.163 ns estimated). Setup repair at the grade's period closed every class, and the RTL did not
  change. The worst class is now the depuncture lag counters (+0.457 ns). The budget was reviewed
  independently (design review, 150 MHz timing budget review, T1 to T8), and the grade's runs are in
  the grade's build record.
- Flow. The grade marks each synchronizer's first-stage wire dont_touch, since repair at 6.667 ns
  put a buffer between the two stages. It has its own decap demand table, at 150 MHz with a 36 mV
  droop budget, and its testbench and power run at its own period through a design file that make
  writes. The grade's layout runs at 4 threads so that the landing checks run both grades side by
  side.
- Decaps. The grade's need is 8.4 nF (estimate) for 36 mV. Its free sites hold 3.88 nF and 3.64 nF
  is placed, so about 4.8 nF is left to the chip (2.2 nF for the 130 MHz revisions).
- Metal density. The kit's density deck ran on the grade's GDS (38 minutes at 2 threads). No
  maximum-density rule fails, and Metal2 to Metal5, TopMetal1 and TopMetal2 are under their minimum
  densities before the chip's fill (the grade's build record).

The release run on a clean checkout of commit 3d9ed46 built all three revisions and ran the
project's checks and the sign-off command on each, with the grade's whole DRC deck, density run and
hand-off beside and after it (release 1.4 record). Later commits add records and documents only. The
130 MHz revisions' layouts equal release 1.3's (the DEFs byte for byte, the GDS but for their
dates), and so do their sign-off figures.

All three revisions give **SIGNOFF PASS**: ``muscari_fec_150`` and ``muscari_fec`` with 29 checks
passed and ``muscari_fec_eco`` with 30, lock and frozen among them. The project's own checks passed
on each (the list is under Release 1.3, and the grade adds the register arrival spread).

.. list-table:: Release 1.4 sign-off figures
   :header-rows: 1

   * - target
     - required (150 MHz grade)
     - 150 MHz grade
     - 130 MHz base
     - 130 MHz ECO
   * - decoded throughput (workload)
     - at least 148.5 Mbit/s (129 at 130 MHz)
     - 149.97 Mbit/s
     - 130.01 Mbit/s
     - same RTL
   * - power (workload, typical corner)
     - at most 161.0 mW (139.5 at 130 MHz)
     - 137.52 mW
     - 120.13 mW
     - 120.14 mW
   * - setup, func, slow / typical / fast
     - 0 or better at 6.667 ns (7.692 ns)
     - +0.457 / +1.833 / +2.249 ns
     - +0.862 / +3.178 / +3.608 ns
     - +0.862 / +3.177 / +3.608 ns
   * - setup, shift, slow / typical / fast
     - 0 or better
     - +2.695 / +4.110 / +4.882 ns
     - +5.128 / +5.918 / +6.346 ns
     - the same
   * - hold, func and shift, slow / typical / fast
     - 0 or better at 60 ps (base 40 ps)
     - +0.187 / +0.111 / +0.054 ns
     - +0.092 / +0.071 / +0.046 ns at 40 ps
     - +0.069 / +0.049 / +0.025 ns
   * - maximum transition
     - 1.0 ns (base 1.5 ns)
     - within 1.0 ns
     - within 1.5 ns
     - 0.887 ns
   * - clock insertion, slow corner (sign-off's clock table)
     - at most 3.0 ns
     - registers 2.10 to 2.38 ns (SRAMs 1.53 to 1.67 ns by the flow's clock report)
     - registers 2.27 to 2.44 ns
     - frozen tree
   * - register arrival spread (sign-off's clock table, slow corner)
     - at most 0.287 ns
     - 0.279 ns
     - 0.177 ns
     - frozen tree
   * - hold buffers
     - under 2% of cell area
     - 0.816% (1,540 cells)
     - 0.765% (1,314 cells)
     - the base's
   * - crossings and asynchronous inputs
     - bounded at 6.4 ns (7.0 ns)
     - met (worst crossing +5.06 ns)
     - met
     - met
   * - cells placed (synthesized)
     - about 100,000
     - 92,799 (73,588)
     - 90,415 (73,007)
     - 90,415
   * - cell area
     -
     - 1,685,275 um2 (+1.1%)
     - 1,666,200 um2
     - the base's
   * - decaps
     - the plan's need at the grade's droop budget
     - 115,315 cells, 3.64 nF of 8.4 nF (36 mV)
     - 118,065 cells, 3.74 nF of 5.94 nF (54 mV)
     - the base's
   * - static IR drop
     - at most 3% a rail
     - 0.18% (2.12 mV)
     - 0.12% (1.45 mV)
     - 0.12%
   * - grid current density
     - within the LEF's limits
     - worst 22.4% (Metal1 in cell pins), vias 3.1%
     - worst 28.4%, vias 2.9%
     - the same
   * - die area, aspect, outline
     - at most 6,300,000 um2, 1.45 to 1.55, as released
     - 6,206,233 um2, 1.493, as released
     - the same
     - the same
   * - starting utilization
     - 58%
     - 57.91%
     - 57.84%
     -
   * - DRC with extra rules, LVS, antennas
     - clean
     - clean (862 rules, ``make drc-full-grade``)
     - clean (release 1.3's GDS, unchanged)
     - clean (release 1.3's)
   * - metal density
     - the kit's rules, once on the grade's GDS
     - no maximum exceeded; Metal2 to TopMetal2 under their minimums before fill
     - not run
     - not run
   * - mutants
     - 26 of 30 and 14 of 20
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20
     - same RTL
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

Release 1.3
-----------

Release 1.3 is release 1.2's RTL, netlist, placement and clock tree, with decoupling capacitance in
the rows of the base and the supply grid's current density judged. Two revisions ship. The base is
signed off against ``signoff/muscari_fec.limits.toml``, and the ECO (``muscari_fec_eco``) against
``signoff/muscari_fec_eco.limits.toml`` for 60 ps of hold uncertainty and a 1.0 ns transition limit.
The ECO is metal-only. It connects spare buffers of the base into nets and reroutes those nets, and
every cell, decap, fill cell, TopVia1 and TopMetal1 stays as in the base.

- Decaps. A stage between global and detailed routing fills free sites by the specification's decap
  plan (Power, Decoupling capacitance) with 118,065 cells (103,204 ``sg13g2_decap_8``, 14,861
  ``sg13g2_decap_4``). They take 1.42 mm2 and give about 3.74 nF at the slow corner (an estimate
  from AC runs of the kit's netlists), with 87.5 uW of leakage at the typical corner. The plan asks
  for 5.94 nF (estimate) for a droop of 54 mV, the most that the slow corner's setup margin absorbs,
  so it is not met inside the block and about 2.2 nF is left to the chip (decap plan record). The
  kit's M1.b rule, which the flow used to cite against decaps, shows no marker with decaps placed
  before or after routing, since signals route on Metal2 and above.
- Current density. ``checks/current_density.py`` judges every supply segment and via of sign-off's
  current reports against the technology LEF's average limits, after each revision's sign-off run
  (grid current density record).
- ECO timer. The ECO's shift and free scenes now follow each round's extraction. In release 1.2 they
  kept the base's wires, which made two ACS nets read 1.09 and 1.15 ns where sign-off read 0.891 ns
  (ECO timer transitions record).
- Timing against release 1.2. The worst setup path at the slow corner moved to a delay line's SRAM
  address path (+0.862 ns, was +1.201 ns on an ACS path). Three of its nets kept their length but
  ran beside parallel wires once the decaps stood, and gained 14 to 21 fF (decap plan record).
- Power against release 1.2. The base rose by 0.15 mW, of which 0.09 mW is the decaps' leakage.

The release run on a clean checkout of commit bd2e1b7 built both revisions and ran the project's
checks and the sign-off command on each, with ``make drc-full`` (the kit's whole DRC deck, extra
rules included) beside it on both GDS (release 1.3 record). The ECO's sign-off run was stopped by
the machine's out-of-memory killer when another build ran beside it, and was run again alone on the
same release build, with the steps after it. Later commits add records and documents only.

Both revisions give **SIGNOFF PASS**: ``muscari_fec`` with 29 checks passed and ``muscari_fec_eco``
with 30, lock and frozen among them. The project's own checks passed on both (pin comparison,
floorplan and scan, clock insertion and slew, the ECO's room, hold-buffer area, the four-state
netlist run, the equivalence proof, the scan shift through all 17 chains, the grid current density
with its bad-input run, the ECO's targets with their ten bad-input runs, and the ECO's correlation
with sign-off with its four). On the release build ``make handoff`` wrote and checked the views of
both revisions (37 of 37 items each, handed-off SDC within 0.32 ps of the project's), and ``make
check-handoff-timing`` found all 3,120 model arcs within 10 ps of sign-off once the uncertainty is
taken out.

.. list-table:: Release 1.3 sign-off figures
   :header-rows: 1

   * - target
     - required
     - base
     - ECO
   * - decoded throughput (testbench workload, last pass)
     - at least 129 Mbit/s
     - 130.01 Mbit/s
     - same RTL
   * - power (workload, typical corner)
     - at most 139.5 mW
     - 120.13 mW (119.98 in release 1.2), of which decap leakage 0.09 mW
     - 120.14 mW
   * - setup, func, slow corner, 230 ps uncertainty, 5% OCV
     - 0 or better at 7.692 ns
     - +0.862 ns (+1.201 in release 1.2)
     - +0.862 ns
   * - setup, func, typical / fast corner
     - 0 or better
     - +3.178 ns / +3.608 ns
     - +3.177 ns / +3.608 ns
   * - setup, shift, slow / typical / fast
     - 0 or better
     - +5.128 / +5.918 / +6.346 ns
     - +5.128 / +5.918 / +6.346 ns
   * - hold, func and shift, slow / typical / fast
     - 0 or better at 40 ps (base), 60 ps (ECO)
     - +0.092 / +0.071 / +0.046 ns at 40 ps
     - +0.069 / +0.049 / +0.025 ns at 60 ps
   * - maximum transition
     - 1.5 ns (base), 1.0 ns (ECO)
     - within 1.5 ns (sign-off)
     - 0.887 ns worst (sign-off)
   * - clock insertion, slow corner
     - at most 3.0 ns
     - registers 2.38 to 2.57 ns, SRAMs 1.60 to 1.82 ns
     - unchanged (frozen tree)
   * - register skew
     - no wider than release 1.0
     - register arrivals spread 0.185 ns (0.287)
     - unchanged (frozen tree)
   * - hold buffers
     - under 2% of cell area
     - 0.765% (1314 cells)
     - the base's (no spare delay cell used)
   * - ECO is metal-only
     - no cell added, removed, moved or resized (fill and decaps included); TopVia1, TopMetal1 held
     -
     - none; 26 spare ``sg13g2_buf_4`` connected, 78 nets changed, 82 rerouted, longest detour 94 um
   * - spare pool
     - at most 2% of placed instances, reach as released
     - 1,699 cells, as released (reach 120 um but one bin at 130)
     - 1,173 spare gates left
   * - decaps
     - the plan's need, a stage before detailed routing
     - 118,065 cells, 3.74 nF (estimate) of 5.94 nF needed; 3.95 nF of free sites
     - the base's
   * - grid current density
     - within the technology LEF's average limits
     - worst 28.4% (Metal1 in cell pins), vias 2.9%
     - the same
   * - macros and clock tree in the ECO
     - unchanged
     -
     - unchanged (sign-off frozen)
   * - die area
     - at most 6,300,000 um2
     - 6,206,233 um2 (3044.48 x 2038.52 um)
     - same outline
   * - outline
     - as released (3044.48 x 2038.52 um)
     - as released
     - as released
   * - die aspect
     - 1.45 to 1.55
     - 1.493
     - 1.493
   * - starting utilization
     - 58%
     - 57.84% (64.16% of cells as routed, 80% with the decaps)
     -
   * - static IR drop
     - at most 3% a rail
     - 0.12% (1.45 mV)
     - 0.12% (1.45 mV)
   * - DRC (main and extra rules), LVS, antennas
     - clean
     - clean (862 rules, ``make drc-full``)
     - clean (862 rules, ``make drc-full``)
   * - cells
     - about 100,000
     - 73,007 synthesized at 3 passes, the nearer of 2 and 3 (48,924 at 2 in the synthesis size record), 90,415 placed with the spares
     - 90,415 placed
   * - SRAMs
     - 22
     - 22
     - 22
   * - pins
     - symbols west, stream east, APB north
     - as required, every port but the clocks buffered at its pin
     - unchanged
   * - layers
     - signals Metal1 to Metal5, grid Metal5 and TopMetal1
     - signals Metal2 to Metal5, grid Metal5 and TopMetal1
     - Metal2 to Metal5 changed only
   * - coverage
     - 90% of lines and branches
     - 98.7% and 98.5%
     - same RTL
   * - mutants
     - 26 of 30 and 14 of 20
     - 29 of 30 and 20 of 20
     - same RTL
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS

The port skew of ``clk`` is 0.071 ns (bar 0.5 ns), and the clock slew at the registers 75 ps at
typical (bar 150 ps).

Earlier releases
----------------

- Release 1.2 (commit 7abe3d4, release 1.2 record) brought the spare pool, the metal-only ECO (27
  spare buffers connected, no cell changed) and the flow's extraction made sign-off's. Both
  revisions gave SIGNOFF PASS at 120.0 mW. The base's power rose by 0.8 mW against release 1.1.1, in
  the clock tree.
- Release 1.1.1 (commit 9ba00ed, release 1.1.1 record) held release 1.0's outline again and sized
  the clock leaves by their registers' arrival. Both revisions gave SIGNOFF PASS at 119.2 mW, with
  an ECO that added 135 cells and resized 24. The SRAM taps' relay wire (design review F8) fell from
  23.6 to 11.4 mm.
- Release 1.1 (commit 0608fc5, release 1.1 record) brought the clock gates of the power recovery
  (power recovery record). Both revisions gave SIGNOFF PASS at 123.8 mW, on a die 5.28 um narrower
  than release 1.0's and with the register arrivals spread by 0.306 ns.
- Release 1.0.1 (commit c8a0a74) kept release 1.0's layouts and changed the hand-off. The SDC is
  handed off per mode and corner in plain commands, with the reference pins that sign-off chose
  written out, and it is within 0.5 ps of the project's SDC on every port group and crossing
  (hand-off SDC record). The views are extracted with the LEF's via resistance, and the Liberty
  models' clock-to-output arcs carry the 5% derates. All 3,120 arcs are within 10 ps of sign-off
  once the stated causes are taken out (hand-off models record). The kit's whole DRC deck found no
  marker in 862 rules on either GDS of release 1.0 (whole DRC deck record). Its other figures are
  release 1.0's.
- Release 1.0 (commit c5173f8, figures from commit 60ecd1d, release 1.0 record) gave SIGNOFF PASS
  for both revisions at 155.0 mW.
