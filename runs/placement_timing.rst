Placed timing
=============

All figures are at the slow corner with ideal clocks, 5% derates and 230 ps of uncertainty.

Register groups only
--------------------

The first placement of the full RTL missed by 0.785 ns on the survivor bank reads, where the read
register sat up to 500 um from its ``A_DOUT`` pin. The array region held only the named registers,
because synthesis names no gate, so its logic floated and the region was sized for 98,000 um2 in
place of 178,000 um2. We now gather each unit as its registers and every gate that feeds only them,
and give each SRAM wrapper a strip along the pin edge of its macro for its read register.

Timing-driven placement
-----------------------

Placement 2 fell to -10.85 ns, with slews up to 3.9 ns on nets that crossed a bank. Global placement
had been called with ``-skip_io``, which also turns off its timing-driven mode. Without it placement 3
reached +0.196 ns.

Reset tree
----------

Placement 4, with the kit's SRAM views (see SRAM output capacitance limit), missed by 2.885 ns on
recovery at flops reset from ``rst_n``:

::

    Startpoint: rst_n (input port)
    Endpoint: gen_pass[1].u_pass.u_viterbi.gen_butterfly[24].u_butterfly.metric_low[1]$_DFF_PP0_
              (recovery check against rising-edge clock clk)
    ...
                             -2.885   slack (VIOLATED)

Net-by-net repair had strung up to 50 single-fanout repeaters on the way to each of the 13,968 reset
pins. We now take those buffers out and build a balanced tree on every non-clock net of 256 loads or
more (the two resets and the widest enables), fanout 8 and four levels for the core reset, and keep
repair off its nets. Placement 5 met at +0.113 ns.

Regions through repair
----------------------

A rerun of placement 5 missed by 0.70 to 1.09 ns at ``gen_pass[2].u_pass.u_viterbi.u_bank_a.u_macro/A_DIN[28]``.
The repeaters on that path stood 700 um apart, below bank B and back, because the legalizer keeps
every cell outside a group out of the group's region, and repair buffers join no group. The regions
now serve global placement alone and are dropped before the trees and repair, which keeps the arrays
where global placement put them (see the picture) and lets the buffers stand by their loads.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
     - worst group
   * - 1, register groups
     - -0.785
     - -29.9
     - clk, bank read
   * - 2, unit groups, not timing-driven
     - -10.85
     - -1333
     - clk, traceback to bank enable
   * - 3, timing-driven
     - +0.196
     - 0
     - clk
   * - 4, kit SRAM views
     - -2.885
     - -297
     - asynchronous, reset recovery
   * - 5, reset trees
     - +0.113 (rerun -1.087)
     - 0 (rerun -1.09)
     - clk, bank write data
   * - 6, regions dropped before repair
     - +1.120
     - 0
     - clk, pass counters

Worst paths of placement 6
--------------------------

.. list-table::
   :header-rows: 1

   * - group
     - worst endpoint
     - slack (ns)
   * - clk
     - ``u_counters.pass_counts[383]``
     - +1.12
   * - clk
     - ``gen_pass[1].u_pass.u_viterbi.gen_butterfly[10].u_butterfly.metric_high[9]`` (ACS loop)
     - +1.14
   * - clk
     - ``u_sync.u_depuncture.gen_lag[1].lag_counter[0]``
     - +1.17
   * - asynchronous
     - reset recovery at ``u_counters.pass_counts[37]``
     - +2.11
   * - pclk
     - ``u_regs.apb_rdata[4]``
     - +5.15
   * - crossings (set_max_delay)
     - ``u_config_cdc.core_config[57]``
     - +5.74

The pass counters and the add-compare-select loop are the closest to the clock, each with about
1.1 ns in hand. Placement 6 has no slew, capacitance or fanout violation, and the utilization rose
from 58.0% to 63.9% with scan flops, trees and repair buffers.

Not checked at this stage: hold (no clock tree), the planned early clocks at the SRAMs, and
extracted or routed wires. The planned 0.7 ns early clock at the SRAMs will help the read paths and
cost the write paths.
