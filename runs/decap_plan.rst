Decap plan: demand, the first routed base with decaps, and M1.b
===============================================================

The demand table comes from release 1.2's sign-off run (power check, per-instance power at the
workload, typical corner) and its routed layout: ``make decap-plan`` with
``DECAP_PLAN_BUILD`` and ``DECAP_PLAN_SIGNOFF`` pointed at a clean build of 7abe3d4. The decap
stage then read that table on the base of each run below, all from the same synthesis, placement,
tree and global route, which are those of release 1.2 (the global route log is identical:
``GLOBAL ROUTE REPAIRED setup 1.193 ns, hold 0.100 ns``, 0 edges over).

Demand map
----------

``runs/decaps.png`` shows the release 1.3 base: decap area per 10 um bin in orange, macros grey,
spare cells green, and every tile still short of its need outlined in red. The short tiles are the
ACS arrays, the wrapper strips along the macros' pin edges and the channels beside the macros, which
take the SRAMs' share; the bright rows are free rows filled whole. The third version's picture
showed the column channels between the macros empty, which the fourth version mended.

.. list-table:: The plan's three versions and what the stage placed
   :header-rows: 1

   * - version
     - need (pF, e)
     - decaps
     - placed (pF, e)
     - router violations
     - commit
   * - first: whole edge charge in one burst, cycle credit
     - 6,855
     - 66,914
     - 2,090
     - 0
     - cb9d9af
   * - one edge takes half the tree's and registers' charge
     - 2,734
     - 50,671
     - 1,573
     - 0
     - 63be598
   * - after review (SRAMs, rising-edge switching, edge credit, quiet cells), neighbours of short
       tiles filled
     - 5,941
     - 97,639
     - 3,092
     - 0
     - f38a6fc
   * - every row segment read (the stage had read only the last segment of each y, so the column
       channels between the macros held no decap)
     - 5,941
     - 118,065
     - 3,742
     - 0
     - d7edb3d

The review rows (D1 to D8 in the design review) drove the third version, and the decap picture of
the third showed the column channels empty, which led to the fourth. Its figures by region are in
the specification (Power, Decoupling capacitance). Over the whole block the need is 5.94 nF and the
free sites hold 3.95 nF, so the plan is not met inside the block. Pooled over 3 x 3 tiles, the
burst would droop an ACS tile by 111 mV at the median and 242 mV at worst (e), against a budget of
54 mV. A data-cell derate of +12.4% (54 mV on an FO4 chain in ngspice at the slow corner) leaves
+0.095 ns of setup on the base, +24% (95 mV) leaves -0.622 ns, both read in the layout tool's timer
with the slow SPEF, func mode, on register and SRAM data pins.

First routed base with decaps
-----------------------------

The first version (66,914 decaps, 2.09 nF) was routed and taken through the layout half of sign-off
(``signoff run ... --only placement,macros,grid,routing,antenna,power,ir,drc,lvs,parasitics``)
and its timing groups (``--only slack,electrical,clocks``)::

    PASS  placement    3 of 3 items passed, 33 s
    PASS  grid         7 of 7 items passed, 111 s
    PASS  power        4 of 4 items passed, 752 s          power_mw=120.09
    PASS  ir           2 of 2 items passed, 1158 s
    PASS  routing      6 of 6 items passed, 1341 s
    PASS  lvs          13 of 13 items passed, 1584 s
    PASS  drc          3 of 3 items passed, 1655 s
    PASS  slack        39 of 39 items passed, 125 s       setup_slack_ns=0.86181 hold_slack_ns=0.046089

LVS extracted the decaps' devices from the GDS and matched them to the database's netlist, which
carries the decap instances. Power rose from 119.98 mW to 120.09 mW, mostly decap leakage.

The worst setup path moved from an ACS path (+1.201 ns in release 1.2) to the delay line's SRAM
address path into ``gen_delay[2].u_delay.u_segment_4`` (+0.862 ns). The three nets of that path
kept their routed length (181.7, 230.4 and 191.3 um in release 1.2, 183.8, 230.3 and 194.5 um now) but gained
coupling to parallel wires along the wrapper strip above the macro (wire capacitance 0.034, 0.047
and 0.034 pF in release 1.2; 0.055, 0.061 and 0.050 pF now). Total wire capacitance rose by 0.45%.
The same path and slack came back with 50,671, 97,639 and 118,065 decaps, so the router's choice
there follows the decaps' presence, not their number. We left it, since it passes with 0.86 ns.

M1.b
----

The flow's fill stage used to say that decaps break the kit's M1.b rule beside routed wires, and
so took plain fill only. That was carried over from the tool notes and had never been run here. We
ran the kit's Metal1 rules (``run_drc.py --table metal1``: M1.a, M1.b, M1.e, M1.f, M1.g, M1.i) on
two GDS:

.. list-table::
   :header-rows: 1

   * - layout
     - decaps
     - markers
     - run time
   * - release 1.2's routed database with decaps added after routing (``filler_placement`` with
       decap_8, decap_4, fill_2 and fill_1, as a finish stage with decaps would)
     - about 137,000
     - 0
     - 418 s
   * - the third version's base (decaps before detailed routing)
     - 97,639
     - 0
     - 327 s

Neither shows an M1.b marker, and the sign-off drc check on the first decap base passed. The cause
named in the tool notes needs routed Metal1 beside a decap, and this design routes signals on
Metal2 to Metal5 only (sign-off's wire_length_Metal1_um is 0), so it does not arise here. The decaps
still stand before detailed routing, so that the router sees their Metal1 and a later change of the
lowest routing layer cannot bring the conflict back.

Not covered: Metal1 density was not part of these runs (sign-off's drc check notes that density was
not checked); the decaps' Metal1 covers about half of their area.
