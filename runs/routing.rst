Global and detailed routing
===========================

The routing stage routes globally, repairs setup and hold on the global routes, places antenna
diodes, and routes in detail on Metal2 to Metal5. It stops before detailed routing when the global
route leaves overflow or when setup at global route is worse than -0.1 ns.

Overflow at the survivor banks
------------------------------

With the layer adjustments that served other large IHP blocks (0.65 on Metal2, 0.5 on Metal3, 0.15
above), global routing of placement 5 ended with overflow on seven gcell edges, all on Metal2 at the
mouths of the bank B pins (x = 950 to 986 um, y = 533 to 540 um, and the same spot in pass 2):

::

    violation type: Vertical congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (957.6000, 532.8000) - (964.8000, 540.0000) on Layer -

0.5 on Metal2 and Metal3 cleared placement 5, but placement 6 then stopped the stage with two edges
left. We judged the settings at global route alone on both placements:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - overflow, placement 5
     - overflow, placement 6
     - wire, placement 6 (um)
   * - 0.65, 0.5, 0.15, 0.15
     - 7
     - not run
     - not run
   * - 0.5, 0.5, 0.15, 0.15
     - 0
     - 2
     - 7,877,865
   * - 0.4, 0.5, 0.15, 0.15
     - 0
     - 0
     - 7,870,433
   * - 0.3, 0.4, 0.2, 0.15
     - 0
     - 0
     - 7,858,165
   * - 0.2 on every layer
     - 0
     - 0
     - 7,848,585

We keep 0.3, 0.4, 0.2 and 0.15, which clears both placements with room on each side. Detailed
routing took 9 s at 8 threads with any of the three and ended with no violation, so its run time did
not decide.

Timing through the stages
-------------------------

Worst slack of the ``clk`` group by corner. The clock tree and global route columns are estimates,
and the final column is extracted after fill with the flow's nominal rules, so sign-off's corner RC
will read differently.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - clock tree, repaired
     - +1.22
     - +2.60
     - +0.15
     - +0.10
   * - global route, before repair
     - +1.156 (all groups)
     - not read
     - not read
     - +0.041 (all groups)
   * - global route, repaired
     - +1.14
     - +3.09
     - +0.16
     - +0.10
   * - routed and filled, extracted
     - +1.20
     - +3.12
     - +0.14
     - +0.08

Hold repair added 846 buffers after the tree and 119 on the global routes. The global-route repair
held 0.1 ns of hold margin, and extraction took 20 ps of it back at the fast corner. One antenna
diode went in at global route, and the detailed routes break no antenna rule.

.. list-table:: Stage run times at 8 threads
   :header-rows: 1

   * - stage
     - wall time (s)
   * - clock tree, SRAM taps and repair
     - 20
   * - global route, repair, antennas, detailed route
     - 18
   * - fill, final checks, DEF, extraction
     - 5
   * - GDS merge
     - 19

Not checked here: timing at sign-off's corner RC and in the shift mode, which the sign-off run
reports.
