Global and detailed routing
===========================

The routing stage routes globally, repairs setup and hold on the global routes, places antenna
diodes, and routes in detail on Metal2 to Metal5. It stops before detailed routing when the global
route leaves overflow or when setup at global route is worse than -0.1 ns.

Overflow at the survivor banks
------------------------------

With the layer adjustments that served other large IHP blocks (0.65 on Metal2, 0.5 on Metal3, 0.15
above), global routing of placement 5 ended with overflow on seven gcell edges, all on Metal2 at the
corner of a bank B where its pins meet the channel beside it (x = 950 to 986 um, y = 533 to 540 um,
and the same spot in pass 2):

::

    violation type: Vertical congestion
        comment: capacity:17 usage:18 congestion:1
        bbox = (957.6000, 532.8000) - (964.8000, 540.0000) on Layer -

Every later placement left one to five edges over at the same corners with one set or another. We
judged the sets at global route alone:

.. list-table:: Edges over capacity after global routing
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - placement 5
     - placement 6
     - placement 7
   * - 0.65, 0.5, 0.15, 0.15
     - 7
     - not run
     - not run
   * - 0.5, 0.5, 0.15, 0.15
     - 0
     - 2
     - 5
   * - 0.4, 0.5, 0.15, 0.15
     - 0
     - 0
     - 3
   * - 0.3, 0.4, 0.2, 0.15
     - 0
     - 0
     - 1
   * - 0.25, 0.3, 0.2, 0.15
     - not run
     - not run
     - 0
   * - 0.2 on every layer
     - 0
     - 0
     - 0
   * - 0.1, 0.2, 0.2, 0.15
     - not run
     - not run
     - 0

No one set clears every placement with room to spare, so the stage tries 0.3/0.4/0.2/0.15, then 0.2
on every layer, then 0.1/0.2/0.2/0.15, and keeps the first that leaves no overflow. It reads the
overflow from the router's final congestion table, since the congestion report file was seen to
stay in place after a clean second route in the same session. The incremental route after repair
is judged the same way, and a full route follows if it leaves overflow. On placement 7 the second
set was kept:

::

    GLOBAL ROUTE adjustments Metal2 0.3 Metal3 0.4 Metal4 0.2 Metal5 0.15 leave 1 edges over
    GLOBAL ROUTE adjustments Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2 leave 0 edges over

A wider channel or a soft blockage at those two bank corners would let the first set stand. That is
a floorplan change and is left open.

Hold after a full route
-----------------------

A first version of the overflow test saw no table after the incremental route and routed the whole
net list again, which undid the wires that hold repair had timed. Hold at global route fell from
+0.100 to +0.051 ns and sign-off then read +0.044 ns at the fast corner. With ``-verbose`` the
incremental route prints its table too, the repaired routes stay, hold at global route keeps
+0.100 ns, and sign-off reads +0.053 ns at the fast corner.

Timing through the stages
-------------------------

Worst slack of the ``clk`` group by corner on placement 7. The clock tree and global route columns
are estimates, and the final column is extracted after fill with the flow's nominal rules, so
sign-off's corner RC reads differently.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - clock tree, repaired
     - +1.01
     - +2.65
     - +0.13
     - +0.10
   * - global route, before repair
     - +0.972 (all groups)
     - not read
     - not read
     - +0.033 (all groups)
   * - global route, repaired
     - +0.97
     - +3.07
     - +0.15
     - +0.10
   * - routed and filled, extracted
     - +0.99
     - +3.08
     - +0.12
     - +0.06

Hold repair added 513 buffers after the tree and 188 on the global routes. One antenna diode went in
at global route, and the detailed routes break no antenna rule. Detailed routing ended with no
violation after 12 s.

.. list-table:: Stage run times at 8 threads, placement 7
   :header-rows: 1

   * - stage
     - wall time (s)
   * - clock tree, SRAM taps and repair
     - 20
   * - global route (two sets), repair, antennas, detailed route
     - 30
   * - fill, final checks, DEF, extraction
     - 6
   * - GDS merge
     - 20

Not checked here: timing at sign-off's corner RC and in the shift mode, which the sign-off runs
report (see First sign-off of the routed layout).
