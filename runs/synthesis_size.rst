Synthesis size at three and two passes
======================================

We synthesized the RTL at the slow corner with ``NUM_PASSES`` at 3 and at 2, keeping every register
of the RTL (``make synth`` and ``make synth NUM_PASSES=2``). Both builds meet the 7.692 ns clock by the
synthesis estimate of the layout.

.. list-table::
   :header-rows: 1

   * - passes
     - cells
     - registers
     - area with SRAMs (um2)
     - SRAMs
   * - 3
     - 74,262
     - 14,619
     - 3,526,225
     - 22
   * - 2
     - 48,924
     - 9,529
     - 2,114,015
     - 13

Three passes give about 74,000 cells against the 100,000 of the plan. Each Viterbi decoder comes to
about 10,700 cells where the plan estimated 18,000, so we keep ``NUM_PASSES`` at 3, the value nearest
100,000. Dropping a pass removes 25,300 cells and 9 SRAMs.

The standard cells take 1.28 mm2 at three passes, against the 1.80 mm2 of the plan. At the starting
utilization of 58% the core is therefore 3290 x 1860 um (1.77:1) rather than 3290 x 2120 um, because
the width is set by the edge row of delay-line macros. Either the utilization or the aspect ratio
can meet its target, not both, and we keep the utilization. This stays open until the RTL is frozen.
