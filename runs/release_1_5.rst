Release 1.5: make signoff from a clean checkout
===============================================

Release 1.5 adds the two-pass derivative, ``muscari_fec_2pass``, beside the three released
configurations. The derivative is the block's RTL at ``NUM_PASSES`` = 2 on an outline of its own,
built by ``make NUM_PASSES=2`` (``runs/derivative_2pass.rst``). The RTL's pass count now defaults to
a define, and the floorplan script takes its arrangement from a file per pass count; neither changes
a three-pass netlist or layout: the base's and the grade's routed DEFs in this run equal release
1.4's byte for byte, and so does the ECO's (below).

The release run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` on a fresh clone of
commit 9f254da beside the locked limits, with an empty build folder, started at 17:23. The three
streams ran side by side (the 130 MHz layouts at 8 threads, the grade's and the derivative's at 4),
and the whole sign-off runs took a lock and ran one at a time: the derivative's, then the grade's,
the base's and the ECO's. A landing-check run on another clean clone (``make ci``, 29 of 29 passed in
2,724 s) and the derivative's whole DRC deck on the main build ran beside the first part of it.

Two-pass derivative
-------------------

::

    pass starting utilization 58.10%             (floorplan and scan check: 8 passed, 0 failed)
    pass 17 chains ({'clk': 16, 'pclk': 1}), 9572 flops, 527 to 566 a chain
    clock_insertion func slow: PASS              (and func fast, shift slow, shift fast)
    hold buffers 1679, 16565.5 um2, 1.488% of cell area, limit 2.0%
    XCHECK PASS
    Verdict: EQUIVALENT (exit 0)
    SCAN PASS: 17 chains flushed
    PASS  bench        16 of 16 items passed, 384 s
    PASS  slack        39 of 39 items passed, 491 s
    PASS  coverage     3 of 3 items passed, 746 s    (lines 98.819%, branches 98.577%)
    PASS  drc          3 of 3 items passed, 1141 s
    PASS  lvs          13 of 13 items passed, 1515 s
    PASS  gatesim      24 of 24 items passed, 1600 s
    PASS  mutants      2 of 2 items passed, 1731 s   (29 of 30, 19 of 20)
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS muscari_fec_2pass: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    pass ... spread 0.188 ns (limit 0.287)       (check-register-spread, func and shift)
    check-current-density: PASS (worst Metal1 in cell pins 35.1%, vias 2.6%), and its bad-input run

The derivative's routed DEF in this run equals the main build's byte for byte, so the whole DRC
deck, the density deck and the first hand-off that ran on the main build stand for it (their GDS
differ only in the dates):

- ``make drc-full-derivative``: 862 rules, 0 markers, 2,514 s at 3 threads.
- ``make NUM_PASSES=2 density``: no maximum-density marker; Metal2 17.5%, Metal3 19.9%, Metal4
  20.6%, Metal5 7.3%, TopMetal1 5.7% and TopMetal2 0% under their minimums before the chip's fill;
  Metal1 35.6%, Activ 35.2% and GatPoly 21.5% meet theirs (789 s at 2 threads).

.. list-table:: The derivative's sign-off figures
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
   * - setup, func (ns, 230 ps uncertainty, 5% OCV)
     - +1.405
     - +2.920
     - +3.297
   * - setup, shift
     - +2.397
     - +4.201
     - +5.197
   * - hold, func and shift (ns, 60 ps uncertainty)
     - +0.163
     - +0.093
     - +0.054
   * - mean register clock arrival of ``clk`` (ns)
     - 2.086
     - 1.335
     - 0.916

Power 81.10 mW at the workload (limit 91.0), static IR drop 2.01 mV (0.17%), 130.01 Mbit/s, port
skew of ``clk`` 0.102 ns, 61,139 placed cells (48,654 synthesized), 1,113,091 um2 of cells.

Hand-off of the derivative, on the release build after its sign-off run: ``make handoff-derivative``
37 of 37 items, the handed-off SDC within 0.195 ps, the raised input delay found at both corners;
``make NUM_PASSES=2 check-handoff-timing``::

    FAIL 2pass slow apb_rdata[17] early pclk rise: unexplained
    FAIL 1 of 1560 arcs unexplained beyond 10 ps

and ``make NUM_PASSES=2 check-handoff-timing-bad`` caught the shifted arc. The one miss is the slow
model's clock-to-output on the APB outputs, 8 to 10 ps before OpenSTA (``runs/derivative_2pass.rst``);
it stays listed.

150 MHz grade
-------------

The grade's routed DEF equals release 1.4's byte for byte, and so do its figures::

    pass starting utilization 57.91%
    hold buffers 1540, 13744.1 um2, 0.816% of cell area, limit 2.0%
    XCHECK PASS
    Verdict: EQUIVALENT (exit 0)
    SCAN PASS: 17 chains flushed
    SIGNOFF PASS muscari_fec_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    pass ... spread 0.279 ns (limit 0.287)
    check-current-density: PASS, and its bad-input run

Setup +0.457 ns (func, slow), hold +0.054 ns (fast, 60 ps), 137.52 mW, 149.97 Mbit/s, 2.12 mV of
IR drop, mutants 29 of 30 and 20 of 20. ``make handoff-grade`` and ``make GRADE=150
check-handoff-timing`` ran again on the release build: 37 of 37 items, and 0 of 1,560 arcs
unexplained beyond 10 ps. The grade's floorplan check leaves out the pin order, which the grade does
not keep (design review D14).

130 MHz base and ECO
--------------------

Both routed DEFs (``6_final.def`` and ``7_eco.def``) equal release 1.4's byte for byte::

    PASS pins run 1 and run 2
    hold buffers 1314, 12748.0 um2, 0.765% of cell area, limit 2.0%
    XCHECK PASS
    SCAN PASS: 17 chains flushed
    figures: bench_decoded_mbps=130.01 ... power_mw=120.13 period_ns=7.692 setup_slack_ns=0.86181 hold_slack_ns=0.046089
    SIGNOFF PASS muscari_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=120.14 (ECO)
    SIGNOFF PASS muscari_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    check-eco, check-eco-bad, check-eco-correlation and its bad-input runs: PASS

The base's and the ECO's hand-off ran again on the release build after the sign-off, although their
layouts equal release 1.4's: ``make handoff-base handoff-eco`` 37 of 37 items each, with the raised
input delay found at both corners, and ``make check-handoff-timing``::

    PASS 0 of 3120 arcs unexplained beyond 10 ps

``make check-handoff-timing-bad`` caught the shifted arc.

Time and memory
---------------

``make signoff`` ran from 17:23 to 20:01 (2 hours 38 minutes) and exited 0, with every stream's
steps exiting 0. The whole sign-off runs took 29, 36, 37 and 45 minutes by their last checks, one after another (the
derivative, the grade, the base, the ECO). Memory in use, sampled every 15 s from 18:13 on, peaked at
24.4 GB; a reading at 17:28, with the landing checks, the derivative's DRC deck and the release
run's first steps together, showed 27 GB of 47.

Landing checks
--------------

``make ci`` passed 29 of 29 on a clean clone of 9f254da in 2,724 s, beside the release run's first
steps, and again on a clean clone of 070fc25 (the records) in 2,036 s (34 minutes), with the base's
and ECO's hand-off running on the release build beside it.

