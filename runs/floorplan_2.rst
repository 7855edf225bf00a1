A 1.5:1 floorplan
=================

The first floorplan set the core width by an edge row of four 512x64 macros, so at 58% the core
came out at 3290 x 1848 um (1.78:1) against the specification's near 1.5:1, and global routing
overflowed on Metal2 at the corners of bank B's pin edge. At 1.5:1 the core is about 3020 um
wide, which holds three 512x64 macros and one 512x32 a row. The rearrangement is derived in the
specification's floorplan section: three delay macros in each edge row, the reinterleaver into
pass 2 in the north row, one head macro over each pass column (two delay macros and the
reinterleaver into pass 3), the outer sandwiches 50 um from the core edge, and the spare height of
each column in channels of about 100 um between the banks' read registers and the array. The same
run gave every port a buffer at its pin (placement 8 buffers 134 ports).

Both layouts come from the same netlist (73,955 cells at three passes) with the flow at 8 threads.
The earlier one is placement 7, routed with the same first set of layer adjustments.

.. list-table:: Placement 7 against placement 8
   :header-rows: 1

   * - figure
     - placement 7
     - placement 8
   * - core (um)
     - 3289.92 x 1848.42
     - 3018.72 x 2014.74
   * - die (um)
     - 3310.40 x 1872.20
     - 3039.20 x 2038.52
   * - die aspect
     - 1.768
     - 1.491
   * - die area (um2)
     - 6,197,730
     - 6,195,469
   * - utilization at the floorplan, routed
     - 57.96%, 64%
     - 57.95%, 64%
   * - placed WNS (ns)
     - +1.023
     - +1.198
   * - tightest gcell at global route
     - 110%, bank B corner of pass 2
     - 98%, east of pass 1's bank B
   * - edges over capacity, first set
     - 1
     - 0
   * - global route wire length (um)
     - 7,665,237
     - 7,275,051
   * - setup, hold after routing (ns)
     - +0.995, +0.060
     - +1.068, +0.076
   * - clk insertion at registers, slow (ns)
     - 1.963 to 2.161
     - 1.940 to 2.172
   * - clk insertion at SRAMs, slow (ns)
     - 1.218 to 1.429
     - 1.167 to 1.370
   * - hold buffers
     - 715, 0.387%
     - 620, 0.421%
   * - nets over 1.0 ns, slow
     - 3
     - 3
   * - hold endpoints short at 60 ps
     - 0
     - 0

Global routing of placement 8 ended at its first set of adjustments with the tightest gcell at
98% of what detailed routing can fill, so the route stage now keeps one set. The detailed router
left no violation.

::

    GLOBAL ROUTE adjustments Metal2 0.3 Metal3 0.4 Metal4 0.2 Metal5 0.15 leave 0 edges over
    GLOBAL ROUTE setup 1.070 ns, hold 0.017 ns, tns 0.000 ns
    GLOBAL ROUTE REPAIRED setup 1.059 ns, hold 0.100 ns, tns 0.000 ns
    [INFO GRT-9011] Tightest area (864.0, 475.2) (892.8, 504.0) um: 98% of what detailed routing can fill

Sign-off's layout, timing and electrical groups on the routed placement 8 passed every item, the
port buffer item among them (placement, macros, grid, routing, antenna, slack, clocks,
electrical, sdc, constrained, exceptions; setup +1.000 ns and hold +0.073 ns by the command's own
extraction, wire length 5.40 m). The whole sign-off run on this layout is sign-off 3.

The floorplan check (checks/floorplan.py) passed all seven items on placement 8. Not judged
here: DRC, LVS, IR drop and power, which the whole run covers.

Later placements
----------------

Placement 9 reordered the north row so that the APB channel lies over the channel between the first
two columns and the reinterleaver into pass 2 over pass 2 (design review F5, F6). Its first global
route left one gcell edge over, at the west corner of pass 3's bank B pin edge (x 2188.8 um, y
633.6 um, 23 tracks against 22), and the route after repair none. Placement 10 holds the cells
beside both corners of every bank B pin edge to 40% density over 40 um, and its first global route
ended with no overflow, the tightest gcell at 98% in the east column channel.

.. list-table:: Placements 9 and 10
   :header-rows: 1

   * - figure
     - placement 9
     - placement 10
   * - placed WNS (ns)
     - +1.335
     - +1.206
   * - edges over capacity at the first global route
     - 1
     - 0
   * - setup, hold after routing (ns)
     - +1.392, +0.081
     - +1.076, +0.067
