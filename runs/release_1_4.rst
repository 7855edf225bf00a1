Release 1.4: make signoff from a clean checkout
===============================================

Release 1.4 adds the 150 MHz grade, ``muscari_fec_150``, beside the two 130 MHz revisions. The grade
is the same RTL and SDC with the grade's settings, built by ``make GRADE=150`` (``runs/grade_150.rst``).
The 130 MHz flow and constraints are unchanged in effect: the SDC's figures became settings at the
head of each file, and the base's routed DEF equals release 1.3's byte for byte.

The release run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` on a fresh clone of
commit 3d9ed46 beside the locked limits, with an empty build folder. The two grades ran side by side
(the 130 MHz layouts at 8 threads, the grade's at 4), and the whole sign-off runs took a lock and ran
one at a time: the grade's, then the base's, then the ECO's. The lock was held until a landing-check
run on a clean clone (``make ci``, 23 of 23 passed in 2,595 s) had ended, so that no two large runs
shared the machine's 47 GB. ``make drc-full-grade`` and ``make GRADE=150 density`` ran beside it on the
grade's GDS, and ``make handoff-grade`` and ``make GRADE=150 check-handoff-timing`` after the grade's
sign-off run. The most memory in use at once was 36.4 GB (the grade's sign-off run with the whole DRC
deck beside it).

150 MHz grade
-------------

::

    pass starting utilization 57.91%             (floorplan and scan check: 7 passed, 0 failed)
    clock_insertion func slow: PASS              (and func fast, shift slow, shift fast)
    hold buffers 1540, 13744.1 um2, 0.816% of cell area, limit 2.0%
    XCHECK PASS
    Verdict: EQUIVALENT (exit 0)
    SCAN PASS: 17 chains flushed
    PASS  bench        16 of 16 items passed, 364 s
    PASS  slack        39 of 39 items passed, 386 s
    PASS  drc          3 of 3 items passed, 1697 s
    PASS  power        4 of 4 items passed, 1755 s
    PASS  lvs          13 of 13 items passed, 2246 s
    PASS  ir           2 of 2 items passed, 2315 s
    PASS  gatesim      24 of 24 items passed, 2559 s
    PASS  mutants      2 of 2 items passed, 2653 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS muscari_fec_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    pass ... spread 0.279 ns (limit 0.287)       (check-register-spread, func and shift)
    check-current-density: PASS (worst Metal1 in cell pins 22.4%, Metal1 rails 17.1%, vias 3.1%)
    check-current-density-bad: overload exit 1, cut line exit 2, missing report exit 2, good exit 0

.. list-table:: The grade's sign-off figures
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, func (ns, 230 ps uncertainty, 5% OCV)
     - +0.457
     - +1.833
     - +2.249
   * - setup, shift
     - +2.695
     - +4.110
     - +4.882
   * - hold, func (ns, 60 ps uncertainty)
     - +0.187
     - +0.111
     - +0.054
   * - hold, shift
     - +0.187
     - +0.111
     - +0.054
   * - mean register clock arrival, clk (ns)
     - 2.226
     - 1.421
     - 0.970

The worst transition is within 1.0 ns in every mode and corner (electrical, 19 of 19), the register
arrivals at the slow corner lie between 2.097 and 2.376 ns (spread 0.279 ns), the SRAM clock pins
between 1.527 and 1.667 ns by the flow's extraction, the port skew of ``clk`` is 0.070 ns and the
clock slew at the registers 81 ps. Decoded throughput is 149.97 Mbit/s, power 137.52 mW at the
workload (leakage 0.112 mW; clock 22.7 mW, registers 60.1 mW, SRAMs 35.2 mW), static IR drop 2.12
mV (0.18%), 92,799 cells placed (73,588 synthesized), 29 of 30 mutants caught, and 98.7% of lines and
98.5% of branches covered. The TopMetal1 straps, which the ir check feeds whole, would carry at most
1.78 mA/um (11.9% of the LEF's limit) if fed from one end.

Whole DRC deck (``make drc-full-grade``, 862 rules at 3 threads): 0 markers, 4,952 s. Density
(``make GRADE=150 density``, 2 threads): 2,275 s; Activ 35.27%, GatPoly 21.87%, Metal1 36.20%,
Metal2 to Metal5 18.17%, 20.55%, 22.36% and 7.97%, TopMetal1 5.74%; no maximum-density marker, and
the minimum-density markers of Metal2 to TopMetal2 left for the chip's fill.

Hand-off (``make handoff-grade``): 37 of 37 items of the view check passed, and the handed-off SDC
agrees with the project's within 0.123 ps on every port group and crossing in both modes at all
three corners; with one input delay raised by 0.1 ns the comparison found -99.941 and -100.050 ps.
``make GRADE=150 check-handoff-timing``: 0 of 1,560 arcs of the grade's Liberty models unexplained
beyond 10 ps against sign-off's port timing; once the clock uncertainty (230 and 60 ps, which the
chip sets) is taken out, the worst arcs differ by 1.3 ps (setup and hold) and 7.4 ps (clock to
output, ``apb_rdata[22]``) at the slow corner. The bad-input run of this comparison is the base's
(a 50 ps shift caught), and was not repeated on the grade.

130 MHz base
------------

The base was rebuilt from the sources and its routed DEF equals release 1.3's byte for byte; its GDS
equals release 1.3's in every record but the dates. Its checks and sign-off gave release 1.3's
figures::

    pass starting utilization 57.84%             (floorplan and scan check: 7 passed, 0 failed)
    SIGNOFF PASS muscari_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: bench_decoded_mbps=130.01 ... power_mw=120.13 period_ns=7.692 setup_slack_ns=0.86181 hold_slack_ns=0.046089
    pass ... spread 0.177 ns (limit 0.287)       (check-register-spread, func and shift)
    check-current-density: PASS (worst Metal1 in cell pins 28.4%, vias 2.9%, TopVia1 2.3%)

Since the base's GDS did not change, its whole DRC deck was not run again; release 1.3's run (0
markers in 862 rules) stands for it.

130 MHz ECO
-----------

The ECO stage on the rebuilt base wrote a DEF equal to release 1.3's byte for byte (26 spare buffers
connected, no cell changed), and a GDS equal to it but for the dates. Its targets, bad inputs,
equivalence, scan shift, sign-off and correlation gave release 1.3's figures::

    bad inputs: 10 of 10 failed as they must                    (check-eco-bad)
    SIGNOFF PASS muscari_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    figures: ... power_mw=120.14 period_ns=7.692 setup_slack_ns=0.86181 hold_slack_ns=0.025133
    hold at fast_1p32V_m40C: largest difference +0.4 ps ...     (check-eco-correlation)
    bad inputs: 4 of 4 failed as they must                      (check-eco-correlation-bad)

Its whole DRC deck was not run again either; release 1.3's (0 markers) stands for the unchanged GDS.

Time and memory
---------------

The run took 3 hours 5 minutes from the clone to the ECO's last check (10:56 to 14:01), of which the
three whole sign-off runs took 44, 41 and 50 minutes one after another (the grade, the base, the
ECO); the first of them had waited about 30 minutes for the landing-check run. Sampled every 15 s,
the memory in use never passed 36.4 GB of 47 GB.

``runs/signoff.csv`` holds the figures that the three runs recorded (``--record``).
