Clock tree
==========

Insertion figures are late arrivals of the rising edge at the slow corner, with the 5% late derate,
measured by the clock insertion check on placement estimates unless a line says otherwise. The early
trials ran on placement 5 and the final tree on placement 6.

Regions kept the buffers out of the arrays
------------------------------------------

The first stock tree (fanout 8, buffers of size 8 and 16) reached 2.38 to 3.34 ns at the registers.
The late registers were all behind the Viterbi clock gates, and the worst of them showed a 0.24 ns
wire at its leaf:

::

    0.061    0.217    3.075 ^ clkbuf_leaf_94__001405_/X (sg13g2_buf_16)
    0.460    0.239    3.314 ^ ...gen_butterfly[12].u_butterfly.metric_low[4]$_DFF_PP0_/CLK

That leaf buffer stood at y = 518 um, below bank B, and its eight registers at y = 870 to 892 um in
the array. The tree builder placed no buffer inside a placement region, because the new buffers
belong to no group, so every branch of the three arrays was driven from the edge of its region.
Turning the regions into soft ones did not change that. The clock tree stage now drops the regions
before the tree is built, as the placement stage already does before its repair.

Trunk
-----

A trunk of three size-16 buffers runs from the ``clk`` pin up the central channel to the die centre.
The tree builder treats buffers already on the clock as its own and moved an unguarded trunk to the
centre, with its own buffers ahead of it (2.59 to 2.72 ns). With ``dont_touch`` on the trunk cells
and on every trunk net but the last, it keeps the trunk and builds from the die centre. A buffer
distance set on the builder gave a tree of 16 to 25 levels and 2.28 to 3.20 ns, so none is set and
the trunk spacing of 460 um stands for it.

SRAM clock pins
---------------

The SRAM clock pins leave the tree before it is built and join it afterwards at a net that arrives
about 0.7 ns early. The first version put each SRAM's buffer at the chosen net's driver, so the
buffer drove the long wire to the pin:

::

    gen_pass[3].u_pass.u_rs.u_buffer.u_macro/A_CLK    0.38    1.65   -1.27 (VIOLATED)

The macros allow 0.38 ns of clock slew at the fast corner. Each SRAM now has its own buffer in front
of its pin, driven from a tree net within 300 um, or from a farther net through a size-16 relay
buffer at that net's driver. Taps that miss by more than 80 ps move to another net for up to five
rounds, and any that still miss go back to the best net that they tried.

Results
-------

.. list-table::
   :header-rows: 1

   * - tree
     - registers (ns)
     - SRAMs, advance (ns)
     - worst clock slew (ns)
   * - stock, regions kept
     - 2.38 to 3.34
     - 1.65 to 2.68, balanced with the rest
     - 0.50
   * - regions dropped
     - 2.40 to 2.54
     - 1.59 to 2.49, balanced with the rest
     - 0.17
   * - trunk, three stages
     - 2.45 to 2.61
     - 1.65 to 2.52, balanced with the rest
     - 0.19
   * - SRAM buffers at the tap
     - not read
     - not read
     - 1.65 at ``A_CLK``
   * - SRAM buffers at the pin, taps within 300 um only
     - 2.32 to 2.54
     - -0.02 to 0.80
     - 0.48
   * - SRAM buffers at the pin, with relays (final, placement 6)
     - 2.19 to 2.43
     - 0.63 to 0.91
     - 0.37
   * - final, extracted after routing
     - 1.99 to 2.23
     - 0.64 to 0.98 (0.26 to 0.40 at the fast corner)
     - 0.18

The insertion budget of the specification (section Clock tree), against the latest register of the
routed layout (``gen_pass[1]...gen_butterfly[21].u_butterfly.metric_high[7]``, extracted, slow
corner):

.. list-table::
   :header-rows: 1

   * - stage
     - budget (ns)
     - measured (ns)
   * - pin to die centre (trunk)
     - 0.55
     - 0.69
   * - centre to the pass columns
     - 0.60
     - 0.51
   * - clock gate and its output buffer
     - 0.45
     - 0.35
   * - leaf levels under the gate
     - 0.80
     - 0.66
   * - total
     - 2.40
     - 2.21

The trunk takes 0.14 ns over its share, most of it in the last trunk buffer, which drives the root of
the tree. Every other stage is under its share, and the whole tree is 0.49 ns under the redesign
threshold of 2.7 ns. The tree has 1950 buffers on ``clk`` and 105 on ``pclk`` (1.27 to 1.30 ns).

Not checked: the clock slew at typical, which sign-off reads; the tree was judged at the slow and
fast corners only.
