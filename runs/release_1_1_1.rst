Release 1.1.1: make signoff from a clean checkout
=================================================

Release 1.1.1 completes the power work of release 1.1 without a change of RTL. The floorplan holds
release 1.0's outline again, the clock tree's leaves are sized by the arrival at their registers,
and each SRAM tap hangs on the nearest tree net that meets its arrival (``runs/clock_tree_power.rst``).
Regions for the logic of the design review's F1, F3 and F4 were tried and left off
(``runs/logic_regions.rst``).

The release run was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 9ba00ed beside
the locked limits, with an empty build folder, at 8 threads. It rebuilt the base from the RTL, ran
the project's checks and the sign-off command's whole run on it, then built the ECO revision on the
routed base and did the same for it. ``make drc-full`` ran beside it on spare cores (3 threads a
revision), once each GDS was built, and found no marker on either. A clean clone of commit 757d664,
which adds only records and pictures to it, passed ``make ci`` (17 of 17 steps, 23.5 minutes). The routed base is the same layout as trial 4 of the tree
record (the DEFs match line for line but for the date in the header).

The run wrote runs/signoff.csv, so the command's ``record`` check reads N/A here. ``lock`` passed,
since the clone stood beside the locked limits.

Base
----

::

    PASS pins run 1: pinning_gain erasure_s1_dvbs erasure_s1_dss
    PASS pins run 2: dss_pinning erasure_r34 erasure_r4_dvbs erasure_r4_dss
    7 passed, 0 failed                          (floorplan and scan check, starting utilization 57.84%)
    clock_insertion func slow: PASS             (and func fast, shift slow, shift fast)
    eco_margin slow: PASS                       (and fast)
    hold buffers 1215, 11421.6 um2, 0.696% of cell area, limit 2.0%
    XCHECK PASS                                 (four-state netlist run, four reset phases)
    Verdict: EQUIVALENT (exit 0)                (routed netlist against the RTL)
    SCAN PASS: 17 chains flushed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  power        4 of 4 items passed, 2081 s
    PASS  drc          3 of 3 items passed, 1779 s
    PASS  lvs          13 of 13 items passed, 1512 s
    PASS  gatesim      24 of 24 items passed, 2475 s
    PASS  mutants      2 of 2 items passed, 2612 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS muscari_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 4134 s   (make drc-full: 862 rules, extra rules included)

.. list-table:: Base figures of the release run, against releases 1.0 and 1.1
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.1.1
   * - cells (synthesis, sign-off's count), placed instances
     - 74,999, 90,839
     - 73,007, 88,509
     - 73,007, 88,713
   * - die, aspect, area
     - 3044.48 x 2038.52 um, 1.493, 6,206,233 um2
     - 3039.20 x 2038.52 um, 1.491, 6,195,470 um2
     - 3044.48 x 2038.52 um, 1.493, 6,206,233 um2
   * - utilization at the floorplan, as routed
     - 58.05%, 64.19%
     - 57.94%, 64.05%
     - 57.84%, 63.75%
   * - setup slack, func, slow / typical / fast (ns)
     - +1.154 / +2.730 / +3.227
     - +1.256 / +2.881 / +3.271
     - +1.318 / +2.846 / +3.237
   * - hold slack, func, slow / typical / fast (ns, 40 ps)
     - +0.108 / +0.071 / +0.039
     - +0.226 / +0.137 / +0.055
     - +0.117 / +0.085 / +0.050
   * - setup slack, shift, slow / typical / fast (ns)
     - +3.590 / +4.907 / +5.632
     - +3.016 / +4.529 / +5.366
     - +2.882 / +4.442 / +5.298
   * - hold slack, shift, slow / typical / fast (ns, 40 ps)
     - +0.108 / +0.071 / +0.039
     - +0.226 / +0.137 / +0.055
     - +0.117 / +0.085 / +0.051
   * - clk insertion at registers, slow, routed, project check (ns)
     - 1.957 to 2.244
     - 2.065 to 2.371
     - 2.018 to 2.267
   * - clk insertion at SRAMs, slow, routed (ns)
     - 1.191 to 1.442
     - 1.330 to 1.577
     - 1.327 to 1.505
   * - clock skew, port skew, latency, slew (sign-off)
     - 0.269, 0.105, 2.130 ns, 52.6 ps
     - 0.261, 0.104, 2.302 ns, 51.0 ps
     - 0.264, 0.118, 2.180 ns, 73.4 ps
   * - hold buffers
     - 506 cells, 0.305%
     - 811 cells, 0.544%
     - 1215 cells, 0.696%
   * - power at the workload, typical corner
     - 155.0 mW
     - 123.8 mW
     - 119.2 mW (internal 93.1, switching 26.0, leakage 0.03)
   * - static IR drop, VDD and VSS
     - 0.12% (1.45 mV)
     - 0.10% (1.16 mV), 0.12% (1.47 mV)
     - 0.12% (1.43 mV), 0.08% (1.01 mV)
   * - decoded throughput (bench)
     - 130.01 Mbit/s
     - 130.01 Mbit/s
     - 130.01 Mbit/s
   * - lines, branches (coverage), mutants caught
     - 98.7%, 98.8%, 28 of 30 and 20 of 20
     - 98.7%, 98.5%, 29 of 30 and 20 of 20
     - 98.7%, 98.5%, 29 of 30 and 20 of 20

The register arrivals spread by 0.249 ns at the slow corner (0.287 ns in release 1.0, 0.306 ns in
1.1), and sign-off's clock skew is 0.264 ns (0.269 and 0.261 ns). The port skew of ``clk`` grew to
0.118 ns (bar 0.5 ns), and the clock slew at the registers to 73.4 ps at typical (bar 150 ps). The
hold slack at the fast corner is +0.050 ns (+0.039 ns in release 1.0, +0.055 ns in 1.1), and the
hold buffers grew to 0.70% of cell area, since the sized leaves shifted the local skews that the
repair then met.

Power by class and unit
-----------------------

From the per-instance power reports of the three release runs (typical corner, workload). The
class is the instance's cell (flops, clock tree buffers and gates, SRAMs, other logic), as
``checks/power_classes.py`` counts it, and the unit its name's prefix. Gates that synthesis left
unnamed count to the top level.

.. list-table:: Power by class (mW)
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
     - release 1.1.1
   * - flops
     - 73.56
     - 52.64
     - 52.39
   * - clock tree and gates
     - 33.48
     - 23.22
     - 19.14
   * - SRAMs
     - 30.54
     - 30.54
     - 30.54
   * - other logic
     - 17.38
     - 17.35
     - 17.08
   * - total
     - 154.97
     - 123.76
     - 119.16

.. list-table:: Power by unit (mW)
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
     - release 1.1.1
   * - Viterbi decoders, three passes
     - 54.13
     - 52.82
     - 52.65
   * - top level (clock tree, repair and port buffers, unnamed gates)
     - 50.50
     - 40.07
     - 35.73
   * - delay lines
     - 20.04
     - 18.10
     - 18.10
   * - Reed-Solomon decoders, three passes
     - 16.91
     - 3.58
     - 3.56
   * - deinterleavers
     - 3.40
     - 1.68
     - 1.68
   * - feedback
     - 2.87
     - 2.67
     - 2.67
   * - counters
     - 2.46
     - 0.17
     - 0.16
   * - node sync, framing, registers, crossings, output
     - 4.67
     - 4.67
     - 4.63
   * - total
     - 154.97
     - 123.76
     - 119.16

.. list-table:: Changes and their savings at the layout (mW)
   :header-rows: 1

   * - change
     - line of ``runs/power_analysis.rst``
     - saving
   * - whole Reed-Solomon decoder behind one gate a pass
     - P1
     - 10.14
   * - SRAM read registers behind their read flag
     - P2
     - 4.04
   * - syndromes and erasure lists behind the accumulate gate
     - P3
     - 3.21
   * - pass counters and bit error count behind their gates
     - P4
     - 2.30
   * - deinterleaver pointers behind the write gate
     - P5
     - 1.34
   * - tree buffers behind the gates (release 1.1 total less the lines above)
     - P1 to P5
     - 10.2
   * - clock leaves sized by their registers' arrival
     - T1
     - 3.7
   * - SRAM taps on the nearest tree net
     - T2
     - 0.35
   * - regions for the F1, F3 and F4 logic
     - W1
     - not adopted (0.1 on those nets, 0.8 more overall)

The savings of P1 to P5 come from ``runs/power_rtl.rst``. T1 and T2 split the tree's change from
release 1.1 to 1.1.1 (4.08 mW, of which the taps and relays 0.35 mW), since the RTL did not change.
The flops and other logic drew 0.52 mW less on the new placement.

ECO revision
------------

The ECO stage ran unchanged on the new routed base of the same run. The flow's extraction found
one net at 1.004 ns in the base and no hold endpoint short at 60 ps, and the stage added 135 cells
(hold buffers), resized 24 and moved none, which is 0.152% of the base's instances. The stage
report, flow extraction at 60 ps:

::

    base   func   slow  setup   1.330 ns, hold   0.070 ns, hold endpoints short 0, nets over 1.0 ns 1
    base   func   fast  setup   3.150 ns, hold   0.050 ns, hold endpoints short 0, nets over 1.0 ns 0
    cells added 135, resized 24, moved 0, removed 0
    eco    func   slow  setup   1.330 ns, hold   0.140 ns, hold endpoints short 0, nets over 1.0 ns 0
    eco    func   fast  setup   3.150 ns, hold   0.060 ns, hold endpoints short 0, nets over 1.0 ns 0

::

    added or moved 0.152% of the base's instances, limit 3.0%        (check-eco)
    hold buffers 1343, 12359.7 um2, 0.753% of cell area, limit 2.0%
    macros 22 in the base, 22 in the ECO
    clock tree cells 2839 in the base, 2839 in the ECO; sinks 14684 and 14684
    bad inputs: 6 of 6 failed as they must                           (check-eco-bad)
    Verdict: EQUIVALENT (exit 0)                                     (ECO netlist against the RTL)
    SCAN PASS: 17 chains flushed
    PASS  lvs          13 of 13 items passed, 1969 s
    PASS  gatesim      24 of 24 items passed, 2395 s
    PASS  mutants      2 of 2 items passed, 2556 s
    SIGNOFF PASS muscari_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 4200 s   (make drc-full: 862 rules, extra rules included)

Sign-off's frozen check found ports, logic, clock tree, pins, pin order and outline unchanged
against the base. The whole make signoff took 100 minutes.

.. list-table:: ECO figures of the release 1.1.1 run, against the base
   :header-rows: 1

   * - figure
     - base
     - ECO
   * - setup slack, func, slow / typical / fast (ns)
     - +1.318 / +2.846 / +3.237
     - +1.318 / +2.846 / +3.237
   * - hold slack, func and shift, slow / typical / fast (ns)
     - +0.117 / +0.085 / +0.050 at 40 ps
     - +0.156 / +0.108 / +0.063 at 60 ps
   * - worst transition on a logic pin, slow
     - under 1.5 ns (one net at 1.004 ns by the flow's extraction)
     - 0.963 ns (limit 1.0)
   * - hold buffers
     - 1215, 0.696%
     - 1343, 0.753%
   * - cells added, resized, moved (share of instances)
     -
     - 135, 24, 0 (0.152%)
   * - power at the workload
     - 119.16 mW
     - 119.22 mW
   * - clock latency and skew (sign-off, slow)
     - 2.180 ns, 0.264 ns
     - 2.180 ns, 0.264 ns
   * - static IR drop, VDD and VSS
     - 0.12% (1.43 mV), 0.08% (1.01 mV)
     - 0.12% (1.46 mV), 0.08% (1.00 mV)

Hand-off
--------

``make handoff`` ran on the release run's build after it. The views check passed on both
revisions (37 items each), and the plain SDC per mode and corner matched the project's SDC on the
handed-off netlist and SPEF within 0.17 ps at slow, 0.28 ps at typical and 0.03 ps at fast (44
group checks a mode and corner, base and ECO). The bad input (``sym_valid`` max input delay raised
by 0.1 ns) failed at slow and fast with 99.94 to 99.98 ps, as it must.

``make check-handoff-timing`` compared the Liberty models of both revisions with sign-off's port
timing at every corner: all 3,120 arcs are explained within 10 ps by the stated causes (worst setup
difference -270 ps at slow, of which 230 ps is the clock uncertainty that the models leave out, and
hold up to -62 ps at 60 ps of uncertainty). Its bad input (a setup arc of ``sym_valid`` moved by
50 ps) was caught.
