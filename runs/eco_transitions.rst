ECO timer transitions: stale parasitics in the shift and free scenes
===================================================================

In release 1.2 the ECO's own timer read two ``sg13g2_a221oi_1`` outputs in the ACS arrays over the
1.0 ns transition limit in its shift and free modes, where sign-off read the same layout's worst
transition at 0.891 ns. The two read the same SPEF and DEF (only the ``*DATE`` line differs), and
with fresh parasitics the ECO's constraints agree with sign-off's to 0.4 ps in every mode.

Cause
-----

The ECO loads the func scenes with ``read_spef -corner`` and the shift and free scenes with
``read_spef -name``, defining those scenes from the named file at the first load only. A file read
by name reaches a scene only when ``define_scene`` names it, so every later extraction (rounds 1 to
3 and the final one) was read and never timed in the shift and free scenes. Those scenes kept the
base's wires to the end. Sign-off times each mode and corner in a session of its own and reads the
SPEF afresh. OpenROAD's timer replaces the parasitics on a second read by name, so the fault showed
in the layout tool only.

Slews at the slow corner on the release 1.2 ECO layout (ns; the wire capacitance of the two nets in
pF):

.. list-table::
   :header-rows: 1

   * - set-up
     - ``_091953_/Y``
     - ``_091940_/Y``
     - wire capacitance
   * - sign-off's set-up in OpenROAD, shift
     - 0.668
     - 0.891
     - 0.0267, 0.0396
   * - the ECO's set-up, base then ECO SPEF, func
     - 0.667
     - 0.891
     - 0.0267, 0.0396
   * - the same, shift and free
     - 1.190
     - 1.089
     - 0.0545, 0.0500 (the base's wires)
   * - the same with the fix, all six scenes
     - 0.667
     - 0.891
     - 0.0267, 0.0396

The 1.15 ns of the release report, against 1.19 here, comes from the base SPEF being read before
a spare joined the first net, whose wire the timer then estimated. On the base itself both nets are
over 1.0 ns (1.169 and 1.089), which the base's 1.5 ns limit allows; the ECO's split of the first
net and the reroute of the second are what brought them under 1.0 ns.

Fix and effect
--------------

Later loads read each shift and free scene's file with ``read_spef -corner`` under the scene's
name (697c157), so that all six scenes follow each round's extraction. Calling ``define_scene``
again would also update them, but it keeps both copies of each scene timed, which would pile up
every round. In release 1.2 the splits of rounds 2 and 3 and the shift and free figures of the ECO
report were judged on the base's wires; the signed-off layout passed regardless, but may hold a few
spare buffers it did not need.

On the decap base a third net, ``_029591_`` (an ``a221oi_1`` output, 1.13 ns at slow, one load
177 um away), stayed over the limit in every round: the nearest spare to its split point lay beyond
the driver, and the split search gave up instead of taking the next one. The search now passes
over such a spare (f5b67dd); the net was split behind ``spare_s224_buf_41_1``, 115 um from its
point, and the ECO ended with no net over 1.0 ns in any mode (26 spare buffers, 0 cells changed,
``make check-eco`` PASS on that layout).

Not covered: the ECO's correlation check compares func mode only, so it did not see this; the
slew of the worst pins and the shift mode are not compared with sign-off.
