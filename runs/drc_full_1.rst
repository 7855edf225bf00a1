Whole DRC deck on both released layouts
=======================================

The release run of ``make signoff`` (commit 60ecd1d) ran the kit's main DRC rules only, as a release
of a block over 10,000 cells does. We ran the main and the extra rules on the GDS of both revisions
of that same build, each in a sign-off session of its own (``--only drc`` on a copy of the
revision's configuration with ``extra_rules = true``), side by side at 4 threads each. This is what
``make drc-full`` now does, and a release runs it beside ``make signoff``.

Both runs found no marker. The GDS matched its database in both (no missing shape, no differing
cell). The kit's SRAMs are checked as black boxes, and density is not checked by this deck.

.. list-table::
   :header-rows: 1

   * - revision
     - GDS
     - rules run
     - markers
     - time
   * - base
     - ``build/muscari_fec/6_final.gds``
     - 862 (590 in the release run without the extra rules)
     - 0 in every rule (front, back, wells, extra 0 to 5)
     - 3,259 s
   * - ECO
     - ``build/muscari_fec_eco/7_eco.gds``
     - 862
     - 0 in every rule (front, back, wells, extra 0 to 5)
     - 3,259 s

::

    PASS  drc          3 of 3 items passed, 3259 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, ... (the kit's)
        note: density was not checked
    deck: ran 862 KLayout rules
    SIGNOFF PARTIAL muscari_fec (not signed off): 1 passed; not run: lock, design, ...

The same lines stand for ``muscari_fec_eco``. The verdict reads PARTIAL because the session ran one
check. The extra rules had last run clean on sign-off 3, on an earlier floorplan.
