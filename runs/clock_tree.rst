Clock tree
==========

Insertion figures are late arrivals of the rising edge at the slow corner, with the 5% late derate,
measured by the clock insertion check on placement estimates unless a line says otherwise. The early
trials ran on placement 5, the tap search on placement 6 and the current tree on placement 7.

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
   * - SRAM buffers at the pin, with relays, placement 6
     - 2.19 to 2.43
     - 0.63 to 0.91
     - 0.37
   * - the same, placement 7 (current)
     - 2.23 to 2.39
     - 0.65 to 0.83
     - 0.22
   * - placement 7, extracted after routing
     - 1.97 to 2.16
     - 0.64 to 0.85 (0.26 to 0.36 at the fast corner)
     - 0.18

The first whole sign-off run found one tree net with a fanout of 9 (``clkbuf_1_0__f_clk_trunk_3``,
three leaf buffers and six SRAM relays). The last step of the tap search, which puts a tap back on
the best net that it tried, did not look at the fanout. It now takes the best net with room, and the
stage stops if any tap net is over the limit.

The insertion budget of the specification (section Clock tree), against the latest register of the
routed layout (``gen_pass[3]...gen_butterfly[25].u_butterfly.metric_high[2]``, extracted, slow
corner):

.. list-table::
   :header-rows: 1

   * - stage
     - budget (ns)
     - measured (ns)
   * - pin to die centre (trunk)
     - 0.55
     - 0.65
   * - centre to the pass columns
     - 0.60
     - 0.53
   * - clock gate and its output buffer
     - 0.45
     - 0.30
   * - leaf levels under the gate
     - 0.80
     - 0.66
   * - total
     - 2.40
     - 2.14

The trunk takes 0.10 ns over its share, most of it in the last trunk buffer, which drives the root of
the tree. Every other stage is under its share, and the whole tree is 0.56 ns under the redesign
threshold of 2.7 ns. The tree has 2060 buffers on ``clk`` and 111 on ``pclk`` (1.32 to 1.35 ns
after routing). Sign-off reads a mean arrival of 2.16 ns and 51 ps of clock slew at the registers.

Our own check reads the slow and fast corners only, and the typical corner is left to sign-off.
