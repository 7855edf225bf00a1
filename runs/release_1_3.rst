Release 1.3: make signoff from a clean checkout
===============================================

Release 1.3 puts decoupling capacitance into the rows of the base and judges the supply grid's
current density. The decap stage runs between global and detailed routing and fills free sites by
the specification's plan (Power, Decoupling capacitance; ``runs/decap_plan.rst``), and
``checks/current_density.py`` reads sign-off's current reports after each revision's sign-off run
(``runs/current_density.rst``). The ECO's shift and free scenes now follow each round's extraction,
and its split search passes over a spare beyond the driver (``runs/eco_transitions.rst``). The RTL,
synthesis, placement, spare pool and clock tree did not change.

The release run was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit bd2e1b7 beside
the locked limits, with an empty build folder, at 8 threads. ``make drc-full`` ran beside it on each
GDS at 3 threads. The base, its project checks and its sign-off run passed, as did the ECO's stage,
targets, bad inputs, equivalence and scan shift. The ECO's sign-off run was then stopped by the
machine's out-of-memory killer (a landing-check run had been started beside it), and that step failed.
We ran it again alone on the same release build, with nothing rebuilt (``make eco-signoff-run
SIGNOFF_FLAGS=--record``), followed by the three steps after it. The routed base is the layout of the
last trial (the DEFs match line for line but for the date).

Base
----

::

    PASS pins run 1: pinning_gain erasure_s1_dvbs erasure_s1_dss
    pass starting utilization 57.84%             (floorplan and scan check: 7 passed, 0 failed)
    clock_insertion func slow: PASS              (and func fast, shift slow, shift fast)
    eco_margin slow: PASS                        (and fast)
    hold buffers 1314, 12748.0 um2, 0.765% of cell area, limit 2.0%
    XCHECK PASS
    Verdict: EQUIVALENT (exit 0)
    SCAN PASS: 17 chains flushed
    PASS  lvs          13 of 13 items passed, 1694 s
    PASS  drc          3 of 3 items passed, 1885 s
    PASS  gatesim      24 of 24 items passed, 3103 s
    PASS  mutants      2 of 2 items passed, 3292 s
    SIGNOFF PASS muscari_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check-current-density: PASS (worst Metal1 in cell pins 28.4%, Metal1 rails 18.0%, vias 2.9%)
    check-current-density-bad: overload exit 1, cut line exit 2, missing report exit 2, good exit 0
    make drc-full (862 rules): PASS  drc  3 of 3 items passed, 4967 s

ECO
---

::

    check-eco: components base 302106 (fill 93604), ECO 302106; 0 added, removed, moved,
               re-oriented or resized (decaps and fill included)
    spare gates 1199, tie cells 500; used 26 (sg13g2_buf_4 26), left 1173
    changed nets 78, rerouted 82 (4 more that the router touched), longest detour 93.8 um (limit 150)
    check-eco-bad: 10 of 10 bad copies failed
    Verdict: EQUIVALENT (exit 0)
    SCAN PASS: 17 chains flushed
    PASS  frozen       10 of 10 items passed          (placement, base_layers, TopVia1, TopMetal1)
    SIGNOFF PASS muscari_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    check-eco-correlation: hold at fast worst +0.4 ps, setup at slow worst -1.3 ps (20 endpoints each)
    check-eco-correlation-bad: 4 of 4 failed as they must
    check-current-density: PASS (as the base)
    make drc-full (862 rules): PASS  drc  3 of 3 items passed, 4488 s

.. list-table:: Release 1.3 against release 1.2 (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - 1.2 base
     - 1.3 base
     - 1.3 ECO
   * - decaps
     - none
     - 118,065 (1.42 mm2, 3.74 nF, estimate)
     - the base's
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - setup func slow / typ / fast (ns)
     - +1.201 / +2.877 / +3.246
     - +0.862 / +3.178 / +3.608
     - +0.862 / +3.177 / +3.608
   * - setup shift slow / typ / fast (ns)
     - +3.019 / +4.562 / +5.404
     - +5.128 / +5.918 / +6.346
     - +5.128 / +5.918 / +6.346
   * - hold slow / typ / fast (ns)
     - +0.112 / +0.084 / +0.054 at 40 ps
     - +0.092 / +0.071 / +0.046 at 40 ps
     - +0.069 / +0.049 / +0.025 at 60 ps
   * - worst transition
     - within 1.5 ns
     - within 1.5 ns
     - 0.887 ns (limit 1.0)
   * - power (typical, workload)
     - 119.98 mW
     - 120.13 mW (leakage 0.114 mW)
     - 120.14 mW
   * - static drop VDD / VSS
     - 0.08% / 0.10%
     - 0.12% (1.45 mV) / 0.10% (1.16 mV)
     - the same
   * - register arrivals, slow (layout check)
     - 2.389 to 2.576 ns
     - 2.380 to 2.565 ns (spread 0.185)
     - frozen tree
   * - hold buffers
     - 0.765%
     - 0.765%
     - the base's
   * - spares used
     -
     -
     - 26 buffers (27 in 1.2)

The shift-mode setup figures differ from release 1.2's because the worst shift paths moved; the
func slow path moved to an SRAM address path (``runs/decap_plan.rst``). The drop on ``VDD`` rose from
0.08% to 0.12% with the decaps' pins in the solver's network; it stays far under the 3% limit.

Hand-off
--------

On the release build ``make handoff`` wrote and checked the views of both revisions: 37 of 37 items
each, the handed-off SDC within 0.32 ps (base) and 0.14 ps (ECO) of the project's own, and the
raised input delay of the bad copy found at both corners. ``make check-handoff-timing`` was run with
``-j6`` after it::

    PASS 0 of 3120 arcs unexplained beyond 10 ps (table in build/handoff/timing/compare.rpt)
    PASS the comparison caught the shifted arc     (check-handoff-timing-bad)

The largest arcs left after the uncertainty is taken out are the APB read data's clock-to-output,
within 4.3 ps of sign-off.

A first run of the landing checks (``make ci``) beside the release run was stopped after 10 of 17
steps to free memory for the ECO's sign-off run. A later run on a clean clone of 5be157a (the release
commit with this record's documents) passed 17 of 17 steps in about 42 minutes.
