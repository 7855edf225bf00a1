Release 1.6: make signoff from a clean checkout
===============================================

Release 1.6 measures the block's power, drop and decaps at a channel with errors, adds streams with
errors and a Reed-Solomon deadline monitor, runs the derivative's reset crossing test at two
passes, and closes the derivative's timing-model miss. No RTL, flow, constraint or layout changed.
The changes that reach ``make signoff`` are the derivative's extra bench (its sign-off
configuration and the bench's generator, ``tb/two_pass_crossing.py``) and ``checks/power_classes.py``.

The release run was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` on a fresh clone of
commit 091d7e7 beside the locked limits, with an empty build folder, started at 22:10. The three
streams ran side by side, and the whole sign-off runs took their lock in turn: the derivative's, the
base's, the grade's and the ECO's. The power runs at the streams' activity, on the main build, ran
beside it, and a landing-check run on a clean clone of 8f4ee56 ran beside its second half.

Verdicts
--------

::

    [2pass] SIGNOFF PASS muscari_fec_2pass: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    [130] SIGNOFF PASS muscari_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    [150] SIGNOFF PASS muscari_fec_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    [130] SIGNOFF PASS muscari_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    release10: make signoff exit 0 after 9816 s    (2 h 44 min; every configuration's steps exit 0)

Every project check of ``make signoff`` passed: the floorplan and scan checks, clock insertion, the
layout checks, the four-state netlist runs, the equivalence proofs, the scan shift through 17
chains, the register arrival spread (0.177, 0.279 and 0.188 ns against 0.287), the grid current
density with its bad-input run, and for the ECO its targets, equivalence, scan shift and
correlation with their bad-input runs.

Layouts
-------

The routed DEFs of this run equal release 1.5's byte for byte (``cmp`` against the release 1.5
build): ``muscari_fec/6_final.def``, ``muscari_fec_150/6_final.def``,
``muscari_fec_2pass/6_final.def`` and ``muscari_fec_eco/7_eco.def``. Every figure repeats release
1.5's: the run's ``--record`` left ``runs/signoff.csv`` unchanged. The hand-off views were not
written again, since they come from the same layouts.

The README and the release history gave the base's setup slack at the typical and fast corners as
+3.178 and +3.608 ns and its shift-mode setup as +5.128, +5.918 and +6.346 ns. Those are release
1.3's figures, carried forward. The release 1.5 run's report and this one read +2.852 and +3.235 ns,
and +3.035, +4.571 and +5.408 ns in shift mode, on the same DEF. The slow corner's +0.862 ns and
every hold figure were right. Release 1.4's report was not read again.

Two-pass reset crossing
-----------------------

The derivative's sign-off configuration now runs ``+test=reset_crossing`` as an extra bench, the
sign-off testbench with its crossing set-up moved to ``dss_pinning_2pass``. In this run its
coverage check gave 98.819% of lines and 98.577% of branches and its mutants check 29 of 30 and 19
of 20, the same as release 1.5 (the extra bench reached no line or branch that the others miss),
and the crossing bench passed in the mutants check's clean run with
every group::

    PASS APB reset over a configuration transfer: 13 scenarios, pclk offsets 0 to 12
    PASS core reset over a status transfer: 65 scenarios, clk offsets 0 to 64, sym_ready back within 23 clk cycles
    PASS both resets over a status transfer: 65 scenarios, clk offsets 0 to 64
    PASS minimum and longer resets from random states: 24 scenarios
    PASS lock restarting: 3 scenarios, the lock dropped and came back as rate 5 phase 0 mapping 0
    BENCH PASS

The unchanged testbench on the two-pass build fails only the lock-restarting group, with the three
CONFIG read-backs that release 1.5 reported, so the generated bench is needed. Sign-off's bench check
does not run extra benches; its coverage and mutants checks do, and do not count them at a
``--release`` run.

Density of the 130 MHz revisions
--------------------------------

``make density`` ran the kit's density deck on release 1.5's base and ECO GDS (1,789 and 1,797 s
at 2 threads). Neither has a maximum-density marker. Both read the same:

.. list-table:: Global density before the chip's fill, base and ECO
   :header-rows: 1

   * - layer
     - density
     - rule
   * - Activ
     - 35.32%
     - 35 to 55%
   * - GatPoly
     - 21.99%
     - at least 15%
   * - Metal1
     - 36.31%
     - 35 to 60%
   * - Metal2, Metal3, Metal4, Metal5
     - 18.07%, 20.46%, 22.22%, 7.75%
     - 35 to 60%
   * - TopMetal1, TopMetal2
     - 5.74%, 0%
     - 25 to 70%

Metal2 to TopMetal2 are under their minimums, with 23 to 35 of the 800 um windows of Metal2 to
Metal5 under 25%, which the chip's fill must mend. Metal1, half covered by decaps, meets its range.

Power, deadline and timing models
---------------------------------

The power at the streams' activity, its split by class, the drop, current density and decap tables
are in the record Power, IR drop and decaps at a channel with errors, and the streams, their
correction load and the deadline margins in Streams with errors: correction load and the
Reed-Solomon deadline. The timing-model comparison was run again with the corrected check on the
four configurations' views (Timing models: the derivative's early APB outputs): 0 of 1,560, 0 of
3,120 and 0 of 1,560 arcs beyond 10 ps, each bad input caught.

Landing checks
--------------

``make ci`` (``.ci/run`` with an empty HOME) on a clean clone of 8f4ee56, beside the release run:
``ci: 32 passed, 0 failed`` in 2,739 s. The three new steps (the streams at three and two passes
with the deadline monitor, and its bad-limit run) took 31, 13 and 13 s. On a clean clone of e0b12e5
(the records, after the release run) it passed 32 of 32 in 2,131 s.

Not run
-------

- ``make drc-full`` was not run again; the GDS's DEFs equal release 1.5's, whose decks were clean.
- ``make handoff`` was not run again, for the same reason.
