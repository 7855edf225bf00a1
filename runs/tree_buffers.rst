Smaller clock buffers in the tree (not adopted)
===============================================

On release 1.0 the tree builder made every leaf of ``clk`` a ``sg13g2_buf_8``: 2,005 of them took
27.3 mW, of which 15.1 mW was the buffers' internal power, against 12.2 mW for switching the clock
pins and wires that they drive. A leaf drives at most eight sinks a few tens of um away, which a
smaller buffer can do with sharp edges. We gave the tree builder ``sg13g2_buf_2`` and
``sg13g2_buf_4`` besides ``sg13g2_buf_8`` and ``sg13g2_buf_16`` and rebuilt the tree and routing on
release 1.0's placement (release RTL), then ran the sign-off command's power, clocks, slack and
electrical checks.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - smaller buffers allowed
   * - tree buffers
     - 2,005 buf_8, 137 buf_16
     - 60 buf_2, 1,311 buf_4, 665 buf_8, 151 buf_16
   * - power at the workload
     - 154.97 mW
     - 149.41 mW
   * - setup (slow) and hold (worst)
     - +1.154 and +0.039 ns
     - +1.129 and +0.055 ns
   * - register clock arrival at the tree stage, slow
     - 2.222 to 2.423 ns
     - 2.379 to 2.668 ns
   * - port register skew, ``clk``, slow
     - 0.105 ns
     - 0.119 ns
   * - clock slew at the registers, typical
     - 52.6 ps
     - 53.8 ps

The change saves 5.6 mW, but the register arrivals spread wider (0.29 against 0.20 ns at the tree
stage) and the insertion grows by about 0.17 ns, while the power work asks for skew no wider than
release 1.0's. The RTL's clock gates alone met the power goal (``runs/power_rtl.rst``), so the tree
keeps its buffer list. A tree sized for power that keeps the skew (leaf buffers chosen by the
sinks' spread rather than by a free choice of the builder) is still open.
