Metal5 straps over the rows
===========================

The first grid ran Metal1 rails, Metal5 straps across the whole core at a 60.48 um pitch and
TopMetal1 straps, with the rails joined to TopMetal1. The grid generator stopped:

::

    [WARNING PDN-0178] Remaining channel (10.0800, 249.2600) - (3300.0000, 264.8200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The rails and the Metal5 straps both run east to west. Each strap covers the rails under it and
beside it, and every stacked via from those rails to TopMetal1 has to pass through the strap, so the
rails near a strap had no connection at all. Putting each strap on a rail of its own net did not help,
since the rails of the same net 7.56 um away were blocked as well. With the straps spaced five times
wider, the failures moved to the new strap positions, which confirmed the cause.

We now draw the Metal5 straps only over the SRAMs, in a grid of their own that joins the macros'
Metal4 supply pins to the TopMetal1 straps, at a 40 um pitch. The rows get Metal1 rails and TopMetal1
straps alone, as in the plan, and no signal track between the rows is lost to Metal5.

.. list-table::
   :header-rows: 1

   * - grid
     - result
   * - Metal5 straps over rows and macros
     - stopped, 92 to 118 unconnected rail channels
   * - Metal5 straps over the macros only
     - built, VDD and VSS each connected in one piece

The grid's static drop is not yet measured. It waits for the routed layout and the workload's power.
