Release 1.0: make signoff from a clean checkout
===============================================

The release run was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 60ecd1d, with
an empty build folder, at 8 threads. It rebuilt the base from the RTL (synthesis, floorplan, scan,
grid, placement, clock tree, routing, fill, GDS: placement 11 of the Runs table), ran the project's
checks and the sign-off command's whole run on it, then built the ECO revision on the routed base
and did the same for it. The kit's extra DRC rules were left out of both whole runs, as a release of
a block over 10,000 cells does. They last ran clean on sign-off 3, whose floorplan differs from
this one in the order of the north row and the relief at bank B's corners.

The run wrote runs/signoff.csv, so the command's ``record`` check reads N/A here and compares
later runs against these figures. ``lock`` reads N/A in a clone without the locked limits beside
it; the project's copies were compared in the working tree (``signoff lock``: LOCK PASS).

Base
----

::

    PASS pins run 1: pinning_gain erasure_s1_dvbs erasure_s1_dss
    PASS pins run 2: dss_pinning erasure_r34 erasure_r4_dvbs erasure_r4_dss
    7 passed, 0 failed                          (floorplan and scan check)
    clock_insertion func slow: PASS             (and func fast, shift slow, shift fast)
    eco_margin slow: PASS                       (and fast)
    hold buffers 506, 5082.1 um2, 0.305% of cell area, limit 2.0%
    XCHECK PASS                                 (four-state netlist run, four reset phases)
    equivalence proof of the routed netlist: proved, 14 s
    SCAN PASS: 17 chains flushed
    PASS  drc          3 of 3 items passed, 2076 s
    PASS  lvs          13 of 13 items passed, 1723 s
    PASS  gatesim      24 of 24 items passed, 2300 s
    PASS  mutants      2 of 2 items passed, 2545 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS muscari_fec: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

All 28 checks that had something to judge passed. The whole run took 42 minutes.

.. list-table:: Base figures of the release run
   :header-rows: 1

   * - figure
     - value
   * - cells (synthesis, sign-off's count), placed instances
     - 74,999, 90,839
   * - die, aspect, area
     - 3044.48 x 2038.52 um, 1.493, 6,206,233 um2
   * - utilization at the floorplan, as routed
     - 58.05%, 64.19%
   * - setup slack, func, slow / typical / fast (ns)
     - +1.154 / +2.730 / +3.227
   * - hold slack, func, slow / typical / fast (ns, 40 ps)
     - +0.108 / +0.071 / +0.039
   * - setup slack, shift, slow / typical / fast (ns)
     - +3.590 / +4.907 / +5.632
   * - hold slack, shift, slow / typical / fast (ns, 40 ps)
     - +0.108 / +0.071 / +0.039
   * - clk insertion at registers, slow, after the tree and routed (ns)
     - 2.222 to 2.423, 1.957 to 2.244
   * - clk insertion at SRAMs, slow, routed (ns)
     - 1.191 to 1.442
   * - clock skew, latency, slew (sign-off)
     - 0.269 ns, 2.130 ns, 52.6 ps
   * - nets over 1.0 ns, slow (project check)
     - 1 (worst 1.049 ns), none over 1.5 ns
   * - hold endpoints short at 60 ps (project check)
     - none (worst +0.045 ns at the fast corner, flow extraction)
   * - hold buffers
     - 506 cells, 0.305% of cell area
   * - wire length, router violations, DRC markers
     - 5.44 m, 0, 0
   * - power, workload, typical corner
     - 155.0 mW
   * - static IR drop
     - 0.12% (1.45 mV)
   * - decoded throughput (bench)
     - 130.01 Mbit/s
   * - lines, branches (coverage), mutants caught
     - 98.7%, 98.8%, 93.3% of all and 100% of control

ECO revision
------------

The ECO stage ran on the routed base of the same run and found one net over 1.0 ns at the slow
corner and no hold endpoint short at 60 ps. It added 116 cells (hold and transition buffers),
resized 4 and moved none, which is 0.128% of the 90,861 instances of the base, and rerouted 228
nets. The stage report (``build/muscari_fec_eco/reports/eco.rpt``), flow extraction at 60 ps:

::

    base   func   slow  setup   1.190 ns, hold   0.090 ns, hold endpoints short 0, nets over 1.0 ns 1
    base   func   fast  setup   3.120 ns, hold   0.050 ns, hold endpoints short 0, nets over 1.0 ns 0
    cells added 116, resized 4, moved 0, removed 0
    eco    func   slow  setup   1.190 ns, hold   0.130 ns, hold endpoints short 0, nets over 1.0 ns 0
    eco    func   fast  setup   3.120 ns, hold   0.070 ns, hold endpoints short 0, nets over 1.0 ns 0

::

    added or moved 0.128% of the base's instances, limit 3.0%        (check-eco)
    hold buffers 618, 5898.6 um2, 0.353% of cell area, limit 2.0%
    macros 22 in the base, 22 in the ECO
    clock tree cells 2658 in the base, 2658 in the ECO; sinks 14684 and 14684
    bad inputs: 6 of 6 failed as they must                           (check-eco-bad)
    equivalence proof of the ECO netlist: proved, 12 s
    SCAN PASS: 17 chains flushed
    PASS  frozen       6 of 6 items passed, 516 s
    PASS  drc          3 of 3 items passed, 1898 s
    PASS  mutants      2 of 2 items passed, 2308 s
    SIGNOFF PASS muscari_fec_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Sign-off's frozen check counted 116 cells added, 4 resized, none moved or removed and 228 nets
rerouted, with ports, logic, clock tree, pins, pin order and outline unchanged. The whole run took
38 minutes, and the whole make signoff 1 hour 30 minutes.

.. list-table:: ECO figures of the release run, against the base
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, func, slow / typical / fast (ns)
     - +1.154 / +2.730 / +3.227
     - +1.154 / +2.730 / +3.227
   * - hold slack, func, slow / typical / fast (ns)
     - +0.108 / +0.071 / +0.039 at 40 ps
     - +0.173 / +0.110 / +0.057 at 60 ps
   * - setup, hold slack, shift, slow / fast (ns)
     - +3.590 / +5.632, +0.108 / +0.039
     - +3.590 / +5.632, +0.173 / +0.057
   * - worst transition on a logic pin, slow
     - 1.049 ns (limit 1.5)
     - 0.939 ns (limit 1.0)
   * - hold buffers
     - 506, 0.305%
     - 618, 0.353%
   * - cells added, resized, moved (share of instances)
     -
     - 116, 4, 0 (0.128%, 0.004%, 0)
   * - clk latency and skew (sign-off, slow)
     - 2.130 ns, 0.269 ns
     - 2.130 ns, 0.271 ns
   * - power, IR drop
     - 155.0 mW, 0.12%
     - 155.0 mW, 0.12%

Hand-off
--------

``make handoff-base`` and ``make handoff-eco`` on the release build wrote every view of both
revisions, and the view check passed 33 of 33 items on each (one corner a session, periods and
insertion shrinking from slow to fast, LEF size against the die, 22 SRAM rows).

After the release run
---------------------

Its mutant draw left bit 0 of the node limit register uncaught, so commit 9c4fe3c gave the
acquisition run a decision on an odd limit. That bench was run by the sign-off command's bench
check (12 of 12 runs) and its mutants check (29 of 30 and 20 of 20 caught, the survivor being the
framing restart shown unreachable before). It changes no layout input, and the release run itself
was not repeated.

