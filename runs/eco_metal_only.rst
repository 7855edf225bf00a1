Metal-only ECO: attempts
========================

The ECO now connects spare cells of the base into nets and reroutes only those nets (specification,
Post-route ECO). Each attempt below ran ``make eco`` on the routed base of the same commit, 8 threads;
figures are the ECO's own report (``build/muscari_fec_eco/reports/eco.rpt``) unless a sign-off run
is named. No attempt added, removed, moved or resized a cell, and none needed a spare for hold: the
base's worst hold at 60 ps was +0.03 to +0.04 ns, above the ECO's 20 ps margin. The transitions
decided the attempts.

.. list-table:: ECO attempts
   :header-rows: 1

   * - attempt
     - change
     - spares used
     - nets over 1.0 ns after (ECO timer, slow, shift and free modes)
   * - 1
     - a buffer takes the far half of a net's loads
     - 5
     - 4; 20 nets of one load could not be split
   * - 2
     - a net of one load gets a repeater on the line to its load, sought up to 200 um
     - 29
     - 5, the worst at 1.46 ns: the buffer was 147 um from a weak driver whose load was beside it
   * - 3
     - the base repairs transitions 40% and then 50% under its 1.5 ns limit on the global routes
     - 30 to 32
     - 3; the same nets stayed over in the base
   * - 4
     - the ECO's margin widened to 40%, to reach the nets ahead of the slow pins
     - 246 (714 nets changed)
     - 3
   * - 5
     - margin back to 15%; a spare beyond a net's far loads is not taken, since it lengthens the
       driver's wire
     - 23
     - 2 (1.04 and 1.09 ns); sign-off (``eco_trial5``): electrical passed, worst 0.974 ns
   * - 6
     - extraction as sign-off's (``runs/extraction_correlation.rst``), base rebuilt with both ends of
       each spare cluster out of the keep-outs
     - 30
     - 2 (1.09 and 1.15 ns); sign-off (``eco_trial7``): electrical passed, worst 0.891 ns; the ECO
       check failed on two detours of 793 and 630 um
   * - 7
     - a change whose rerouted net detours over 150 um is taken back and its spare not offered again;
       reach capped at 150 um
     - 27
     - 3; the ECO check passed (longest detour 141 um)

The nets that stay over in the ECO's timer are the outputs of ``sg13g2_a221oi_1`` gates in the
add-compare-select arrays of passes 2 and 3, each next to its only load, whose C1 input arrives at
0.6 ns. The kit has no larger a221oi, and a spare buffer can only lengthen such a driver's wire, so a
metal-only change cannot mend them. Sign-off reads those pins at 0.89 ns in both modes on the same
SPEF (see the correlation record), and its electrical check passed in attempts 5 and 6.

Hold capacity
-------------

To try the hold side, which no attempt used, we ran attempt 7's script with its hold margin raised
from 20 to 70 ps (a scratch copy of the stage, ``build/eco_hold_trial``). Round 1 padded 84 endpoints,
almost all data inputs of the delay-line macros, with read-strip and lattice delay cells at 33 to
148 um, and 42 endpoints found no free delay cell within 150 um: 8 at segment 1 and 20 at segment 3
of delay line 1, 14 at segment 3 of delay line 2. The stage now falls back to a spare buffer there.
After four rounds the trial had used 113 spares (85 delay cells, 28 buffers), every cell of the base
in place, and the worst hold at the fast corner rose from +0.030 to +0.050 ns at 60 ps, held there by
the endpoints out of reach; setup was unchanged (+1.200 ns at slow, func). The router left no
antenna violation. The pool therefore covers the 20 ps margin with room to spare and runs out along
three macro edges at about 70 ps.
