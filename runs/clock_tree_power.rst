Clock tree sized for power
==========================

In release 1.1 the clock tree and its gates drew 23.2 mW of the 123.8 mW at the workload. The tree
builder gives every leaf a ``sg13g2_buf_8`` (1,817 of them, plus 180 ``sg13g2_buf_16``), and the
buffers' own internal power is most of the tree's, since a leaf drives at most eight clock pins a
few tens of um away. An earlier trial that let the builder choose smaller buffers saved 5.6 mW but
spread the register arrivals wider (``runs/tree_buffers.rst``), because the builder then clusters
and balances differently. The SRAM taps hung on relay wires of up to 2.3 mm (design review F8),
23.6 mm in all as routed in release 1.1.

Changes
-------

- Leaf sizing by the sinks' arrivals. After the tree and its repairs, each leaf of ``clk`` takes a
  ``sg13g2_buf_4``, and goes back to its own size where a register behind it would then be clocked
  later than the latest register before. The topology and clustering stay as built, so the
  balance holds. The SRAM taps, the trunk and the clock gates' buffers keep their sizes.
- SRAM taps. Of the tree nets whose predicted arrival lies within half of the 80 ps tolerance of
  the SRAM target, the nearest one drives the tap. Before, the net nearest in arrival won,
  wherever it was.

Trials
------

Trial 1 sized the leaves at the clock tree stage, on placement estimates. Trial 2 sized them on the
global routes instead, where the wire loads are nearer the routed ones. Both ran on release 1.1's
placement and RTL. Trial 4 is the committed flow with the outline held as released (trial 3 is in
``runs/logic_regions.rst``), and its layout is the one that the release run rebuilt. Figures are the
sign-off command's power, clocks and slack checks (``--only power,clocks,slack``), the project's
insertion check on the routed layout (register arrival spread at the slow corner) and the routed
length of the tap and relay nets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - trial 1, tree stage
     - trial 2, global route
     - trial 4, held outline
   * - power at the workload (mW)
     - 123.76
     - 119.45
     - 119.04
     - 119.16
   * - clock tree and gates (mW)
     - 23.22
     - 19.22
     - 18.96
     - 19.14
   * - tree-builder buffers
     - 1,817 buf_8, 180 buf_16
     - not counted
     - 1,400 buf_4, 436 buf_8, 161 buf_16
     - 1,365 buf_4, 426 buf_8, 167 buf_16
   * - register arrival spread, slow (ns)
     - 0.306 (2.065-2.371)
     - not measured
     - 0.275 (2.109-2.384)
     - 0.249 (2.018-2.267)
   * - sign-off clock skew (ns)
     - 0.261
     - 0.275
     - 0.249
     - 0.264
   * - sign-off port skew, clk (ns)
     - 0.104
     - 0.110
     - 0.115
     - 0.118
   * - clock slew at the registers, typical (ps)
     - 51.0
     - 59.4
     - 84.8
     - 73.4
   * - tap and relay nets, routed (mm), relays
     - 23.6, 21
     - 16.4, 16
     - 16.7, 16
     - 11.4, 16
   * - setup slow, hold fast (ns)
     - +1.256, +0.055
     - +1.197, +0.060
     - +1.251, +0.058
     - +1.318, +0.050

Release 1.0 had 33.5 mW in the tree, a register arrival spread of 0.287 ns, a sign-off clock skew
of 0.269 ns and a port skew of 0.105 ns.

Trial 1 kept the latest register in place on the estimates but widened the sign-off skew, because
the lighter leaves sped up their parents and the routed wires differ from the estimates. On the
global routes (trial 2) the spread fell to 0.275 ns and the sign-off skew to 0.249 ns. Trial 4 kept
that at the held outline: 0.249 ns of spread and 0.264 ns of sign-off skew, both under release
1.0's, and 4.1 mW less in the tree than release 1.1. The port skew of ``clk`` grew by 13 ps, to
0.118 ns against a bar of 0.5 ns. The tap and relay wire fell from 23.6 to 11.4 mm, and the taps and
relays with their nets drew 0.78 mW against 1.13 mW. The clock slew at the registers rose to 73 ps
at typical, against a bar of 150 ps.

Not done
--------

- The clock gates were not moved toward the root of their fanout, and the leaves were not
  clustered anew. The builder's clusters of at most eight sinks were kept.
- Smaller buffers than ``sg13g2_buf_4`` on the earliest leaves (and larger ones on the latest gate
  branches) were tried in a session on trial 3's global routes. The latest register came 31 ps
  earlier, but the earliest came 13 ps earlier too, because the smaller leaves lightened their
  parents, so this was left out.
- The sizing decides on global-route parasitics. The routed spread differs from the global-route
  figure by up to 0.05 ns, which the rule does not see.
