Release 1.7: make signoff from a clean checkout
===============================================

Release 1.7 mends four faults of node sync and the depuncture buffer (Node sync, depuncture and
status: four faults at the ports) and lays every configuration out again from the changed RTL. The
base takes the released pin order from its file. The ECO stage has two changes: its transition
repair also takes a net whose loads lie too close for a spare between them, and its timer times the
inputs of a gate one by one, as sign-off's timer does (Extraction and the ECO's timer against
sign-off, step 3).

The release run
---------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` on a fresh clone of commit 14aa447 beside
the locked limits, with an empty build folder, started at 19:39 and ended at 23:01 (12,130 s). In
that one run it made the base, the ECO on the run's own routed base, the 150 MHz grade and the
two-pass derivative from the sources, and ran every project check and the sign-off command's whole
run on each.

::

    [2pass] SIGNOFF PASS muscari_fec_2pass: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    [130] SIGNOFF PASS muscari_fec: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    [150] SIGNOFF PASS muscari_fec_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    [130] SIGNOFF PASS muscari_fec_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 130 steps exit 0
    signoff: 150 steps exit 0
    signoff: 2pass steps exit 0
    make signoff exit 0 after 12130 s

No step failed, so every project check passed. For the base, the grade and the derivative these
are the floorplan and scan checks (pins in the released order for the base and the derivative),
clock insertion, the layout checks, the four-state netlist runs, the equivalence proofs, the scan
shift through 17 chains, the register arrival spread (0.238, 0.266 and 0.198 ns against 0.287) and
the grid current density with its bad-input run, and for the base also the pin comparison. For the
ECO they are its targets against the base with their bad-input runs, its equivalence proof, its
scan shift, its correlation with sign-off with its bad-input run, and its current density. The
correlation::

    hold at fast_1p32V_m40C: largest difference +0.5 ps at gen_delay[1].u_delay.u_segment_3.u_memory.u_macro/A_DIN[20],
        mean difference +0.15 ps, mean size 0.15 ps over 20 endpoints
    setup at slow_1p08V_125C: largest difference -0.8 ps at u_sync.u_depuncture.sym_ready$_DFF_PP0_/D,
        mean difference -0.38 ps, mean size 0.43 ps over 20 endpoints
    PASS
    bad inputs: 4 of 4 failed as they must

The ECO's sign-off reads setup +1.184 ns and hold +0.027 ns at their worst corners, and a maximum
transition of 0.872 ns (``rebuffer4302/A``, slow corner).

Mutants: 29 of 30 and 19 of 20 on the base and the grade, 29 of 30 and 18 of 20 on the derivative.
The survivors are the known restart condition of pass 1's framing, the derivative's known erasure
reference count, and the control mutant in the lock unit, ``state <= HUNT`` with bit 0 inverted
(``IDLE``), which hunts as ``HUNT`` does while the node test's pass holds (reasoning, not a proof).

The run renewed ``runs/signoff.csv``, and its recorded figures for all four configurations equal
those of the earlier runs below, since the layouts are the same.

Layouts
-------

The routed DEFs of this run equal those of the main build byte for byte, and those of the earlier
run of ce7a1e3 (below) for the base, the grade and the derivative; the ECO's DEF equals the one
made from 1c2485e. The ECO's timer change moved no cell and no wire: the ECO takes the same spares
as before. The pictures and the hand-off views, made on the main build, hold for these layouts.

.. list-table:: Layout figures of the release run
   :header-rows: 1

   * - figure
     - base
     - grade
     - derivative
   * - cells synthesized, placed
     - 73,021, 90,709
     - 74,833, 94,123
     - 49,169, 60,967
   * - starting utilization
     - 57.88%
     - 58.07%
     - 58.23%
   * - hold buffers
     - 1,123 (0.580%)
     - 1,553 (0.940%)
     - 728 (0.642%)
   * - register insertion, slow corner
     - 2.42 to 2.68 ns
     - 2.27 to 2.55 ns
     - 2.12 to 2.33 ns
   * - register arrival spread, slow corner
     - 0.238 ns
     - 0.266 ns
     - 0.198 ns
   * - decaps placed, short tile by tile
     - 3.68 nF, 3.0 nF
     - 3.63 nF, 5.3 nF
     - 1.91 nF, 0.9 nF

Against release 1.6's layouts, rebuilt from its commit 091d7e7 for this comparison, the pins moved:
141 of the base's 150 (median 6.7 um, largest 145 um, order kept), 123 of the grade's (median 9.6
um, largest 76 um, order changed) and 110 of the derivative's (median 30.7 um, largest 80 um, order
kept). The chip routes to release 1.7's abstracts.

The ECO used 22 spares (21 buffers, one delay cell). The net that the changed transition repair
takes (``_010565_``, an ``a221oi_1`` driving two ``inv_8`` and a ``nand2``) took a spare buffer
58 um away with its three loads, and four nets between 0.85 and 0.90 ns stay unsplit under the
limit.

Earlier runs of release 1.7
---------------------------

Two runs came before the release run, and neither signed the release off as a whole.

- ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=10`` on a fresh clone of ce7a1e3 (10,194 s).
  SIGNOFF PASS for ``muscari_fec_2pass``, ``muscari_fec`` and ``muscari_fec_150``, 29 checks each,
  with every project check of these three passing. Its ECO, made with the ECO script of that
  commit, left one net at 1.101 ns against its 1.0 ns limit, which sign-off's electrical check had
  failed on the main build, so its whole sign-off run was stopped. Its later ECO steps (the
  correlation, its bad-input run and the current density) then failed for want of that run. The
  130 MHz steps exited 2, and ``make signoff`` exited 2.
- The ECO steps of ``make signoff`` on a fresh clone of 1c2485e, which repairs that net, after
  ``make finish``; its routed base equals the ce7a1e3 run's byte for byte. SIGNOFF PASS for
  ``muscari_fec_eco``, 30 checks. Its targets with their bad-input runs, its equivalence proof,
  its scan shift and its current density passed. Its correlation with sign-off failed: the setup
  endpoints ``u_sync.u_depuncture.sym_ready`` (69.9 ps) and ``u_sync.u_depuncture.soft_y[1]``
  (69.7 ps) lay apart against the 20 ps tolerance, and the correlation's bad-input run failed with
  it, since its unchanged copy failed. The ECO's timer had read a NOR gate on both paths 68 ps later
  than sign-off's, for inputs that turn together; 14aa447 mends that.

Before those, a start on b8ebb59 ran the lock benches as extra benches of the sign-off
configurations, and the derivative's mutants check could not build them (they probe the core's
hierarchy, which its flattened netlist lacks); they left the configurations again (9d9aad7). On
9d9aad7 the landing checks' floorplan check found the base's pins out of the released order, which
ce7a1e3 mends.

Landing checks
--------------

``make ci`` (``.ci/run`` with an empty HOME) on clean clones, beside the sign-off runs:

- 9d9aad7: 35 passed, 1 failed in 2,934 s. The base's floorplan check found its pins out of the
  released order (above).
- ce7a1e3: ``ci: 36 passed, 0 failed`` in 4,157 s.
- 1c2485e: ``ci: 36 passed, 0 failed`` in 3,888 s.
- 14aa447, the release run's commit: ``ci: 36 passed, 0 failed`` in 4,005 s.
- 6b86483, with the release records: ``ci: 36 passed, 0 failed`` in 3,338 s.

Not run
-------

- The whole DRC deck with the kit's extra rules and the density deck were not run on release 1.7's
  GDS. Sign-off's own drc, lvs and antenna checks ran in every whole run.
- The power, drop and decap figures at a channel with errors (``make threshold-power``) were not
  measured again on the new layouts.
- The hand-off timing models were compared with sign-off's port timing for the derivative only (0
  of 1,560 arcs beyond 10 ps), not for the base, the ECO or the grade.
