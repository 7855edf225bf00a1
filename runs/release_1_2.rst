Release 1.2: make signoff from a clean checkout
===============================================

Release 1.2 makes the hold and transition ECO metal-only. The base carries a pool of spare cells
placed after global placement (specification, Spare cells; ``runs/spare_plan.rst``), and the ECO
connects spare buffers and delay cells into nets and reroutes only those nets, adding, removing,
moving or resizing no cell (``runs/eco_metal_only.rst``). The flow's extraction now matches sign-off's
(``runs/extraction_correlation.rst``), and the clock leaves are sized at the end of the tree stage.
The RTL did not change.

The release run was ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of commit 7abe3d4 beside
the locked limits, with an empty build folder, at 8 threads, in 112 minutes. ``make drc-full`` ran
beside it on each GDS at 3 threads. ``make ci`` passed 17 of 17 steps on another clean clone of
7abe3d4. The routed base and the ECO of the run are the same layouts as those of the last trials
(the DEFs match line for line but for the date).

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
    PASS  lvs          13 of 13 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 2397 s
    PASS  gatesim      24 of 24 items passed, 2818 s
    PASS  mutants      2 of 2 items passed, 3020 s
    SIGNOFF PASS muscari_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    make drc-full (862 rules): PASS  drc  3 of 3 items passed, 4376 s

ECO
---

::

    check-eco: components 0 added, 0 removed, 0 moved, 0 re-oriented, 0 resized (fill included)
    spare gates 1199, tie cells 500; used 27 (sg13g2_buf_4 27), left 1172
    changed nets 77, rerouted 81 (4 more that the router touched), longest detour 140.8 um (limit 150)
    check-eco-bad: 10 of 10 bad copies failed
    Verdict: EQUIVALENT (exit 0)
    SCAN PASS: 17 chains flushed
    PASS  frozen       10 of 10 items passed          (placement, base_layers, TopVia1, TopMetal1)
    SIGNOFF PASS muscari_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    check-eco-correlation: hold at fast worst +0.3 ps, setup at slow worst -1.3 ps (20 endpoints each)
    check-eco-correlation-bad: 4 of 4 failed as they must
    make drc-full (862 rules): PASS  drc  3 of 3 items passed, 4141 s

.. list-table:: Release 1.2 against release 1.1.1 (sign-off figures unless named)
   :header-rows: 1

   * - figure
     - release 1.1.1
     - 1.2 base
     - 1.2 ECO
   * - power at the workload (mW)
     - 119.16 / 119.22
     - 119.98
     - 120.00
   * - setup func slow / typical / fast (ns)
     - +1.318 / +2.846 / +3.237
     - +1.201 / +2.877 / +3.246
     - +1.201 / +2.877 / +3.246
   * - setup shift slow / typical / fast (ns)
     - +2.882 / +4.442 / +5.298
     - +3.019 / +4.562 / +5.404
     - +3.013 / +4.559 / +5.402
   * - hold slow / typical / fast (ns)
     - +0.117 / +0.085 / +0.050 (40 ps); ECO +0.156 / +0.108 / +0.063 (60 ps)
     - +0.112 / +0.084 / +0.054 (40 ps)
     - +0.092 / +0.063 / +0.034 (60 ps)
   * - worst transition of the ECO (limit 1.0 ns)
     - 0.963 ns
     -
     - 0.891 ns
   * - clock insertion, registers, slow (project check)
     - 2.018 to 2.267 ns (spread 0.249)
     - 2.389 to 2.576 ns (spread 0.187)
     - frozen tree
   * - sign-off clock skew, port skew, latency
     - 0.264, 0.118, 2.180 ns
     - 0.179, 0.064, 2.365 ns
     - 0.180, 0.064, 2.365 ns
   * - clock slew at typical
     - 73.4 ps
     - 74.9 ps
     - 74.9 ps
   * - hold buffers
     - 0.696% (1215); ECO 0.753% (1343)
     - 0.765% (1314)
     - the base's; no spare delay cell used
   * - ECO changes
     - 135 added, 24 resized
     -
     - none; 27 spare buffers connected, 81 nets rerouted
   * - placed instances, utilization as routed
     - 88,713, 63.75%
     - 90,416, 64.16%
     - the base's
   * - IR drop
     - 1.43 mV (0.12%)
     - 1.24 mV (0.10%)
     - 1.24 mV

What the pool and the flow changes did:

- Leaf sizing. Moved from the routing stage to the end of the tree stage, on commit 9bb4af8 (before
  the pool and the extraction change), it gave the same result: 1,365 of 1,368 leaves resized and
  registers clocked at 2.134 to 2.406 ns on the global routes in both places, and the routed
  register spread 0.240 ns against 0.249.

- Utilization. The 1,699 spares (22,163 um2, 1.33% of the cell area) add 0.36 points of the core;
  routed utilization is 64.16% against 63.75%.
- Routing. Global routing left no edge over capacity, as before, and the detailed router no
  violation.
- Power. The spares are tied and draw leakage only, 0.4 uW at typical by the Liberty's leakage. The
  base rose by 0.8 mW. By the classes of ``checks/power_classes.py`` on the run's instance report,
  flops 52.40 mW (52.39), clock tree and gates 20.06 (19.14), SRAMs 30.54 (30.54) and other logic
  16.98 (17.08). The tree's insertion rose by about 0.3 ns with the LEF's via resistance in the
  estimates and the leaves sized on a global route of the tree stage, where 66 of 1,381 leaves kept
  their large buffer (3 of 1,368 in release 1.1.1), and the register spread narrowed to 0.187 ns.
- Hold at the fast corner. The base's margin is +0.054 ns at 40 ps against +0.050 ns in release
  1.1.1, so neither the pool nor the new parasitics reduced it. The ECO padded no hold endpoint,
  because the base's worst hold at 60 ps (+0.034 ns at sign-off, +0.030 ns in the ECO's timer) is
  above the ECO's 20 ps margin.

Hand-off
--------

``make handoff`` and ``make check-handoff-timing`` ran on the release build after the run. A first
``make handoff`` was started with 4 threads while the run was still going. The ECO stage's stamp
holds its thread count, so that call built the ECO again at 4 threads (a different route), and the
run's correlation step then built it once more at 8. The ECO's DEF in the build is the one that was
signed off (line for line but for the date), its GDS was written again from it, and the hand-off was
made again at 8 threads::

    PASS 0 of 37 items failed                     (views of each revision)
    PASS 0 differences over 1 ps or unmatched     (handed-off SDC against the project's, every mode and corner)
    PASS 0 of 3120 arcs unexplained beyond 10 ps  (models against sign-off's port timing)
    PASS the comparison caught the shifted arc     (check-handoff-timing-bad)

With extraction now as sign-off's, no arc differs by extraction; the remaining differences are the
uncertainty the models leave to the chip and, on the APB decode hold arcs, the timer (up to 29 ps).

Not run or not clean: the ECO's own timer still reads two nets over 1.0 ns in its shift and free
modes at the slow corner, which sign-off reads at 0.891 ns (correlation record).
