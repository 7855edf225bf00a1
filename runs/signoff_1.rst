First sign-off of the routed layout
===================================

Sign-off run 1 judged the routed and filled layout of placement 6 (commit b98a60e's scripts), both
modes (``func`` and ``shift``) at the slow, typical and fast corners, with DRC including the extra
rules. It took 79 minutes, most of it DRC. The verdict was SIGNOFF FAIL, but most failing checks
failed only on their ``signoff/pending`` rows, which still described the placed layout. Every item of
these checks passed on the routed layout:

- equiv, rtl, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, sdc,
  constrained and exceptions.

The checks that passed outright: lock, design, size, bench, structure, placement, grid, crossings,
coverage, macros and goals.

::

    PASS  coverage     3 of 3 items passed, 250 s
    FAIL  drc          3 of 4 items passed, 4758 s
            fail pending/*: nothing fails under the pending row muscari_fec:drc: remove the row
    figures: bench_decoded_mbps=130.01 synth_cells=74240 die_area_um2=6.1977e+06
    core_area_um2=6.0812e+06 cell_area_um2=1.6587e+06 wire_length_um=5.9401e+06 power_mw=155.31
    period_ns=7.692 setup_slack_ns=1.1989 hold_slack_ns=0.071047

A first start of run 1 had stopped at the netlist checks, because the hand-placed trunk and SRAM
buffers had the names of their own output nets, which Yosys refuses (``Cannot add cell
`\clk_trunk_1' because a signal with the same name was already created``). They are now named
``clk_trunk_buffer_N``, ``sram_clock_buffer_N`` and ``sram_relay_buffer_N``.

Real misses and what followed
-----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - what failed
     - cause
     - fix and result
   * - electrical (fanout)
     - ``clkbuf_1_0__f_clk_trunk_3/X`` drives 9 pins against the limit of 8, every mode and corner
     - the net had three leaf buffers and six SRAM relays: the SRAM tap search put a tap back on
       the best net that it had tried without looking at the fanout
     - the clock tree stage now takes the best net with room and stops if a tap net is over the
       limit; run 2 passes every fanout item
   * - electrical (port_buffers)
     - 52 ports reach logic with no buffer between (40 on the later layout)
     - the placement stage puts no buffer on the ports
     - open, listed in ``signoff/pending``
   * - gatesim
     - every netlist run failed at 0.0 ns, ``a byte without ts_start outside a packet``
     - the testbench's scoreboard judged the outputs of a random start before reset had acted
     - the scoreboard now waits for the bench's monitors; a gatesim run of its own then passed 24 of
       24 items
   * - mutants
     - 23 of 30 caught, against 26
     - no case reached the erasure decode, the pass-2 pin override, the puncture patterns of later
       passes at 3/4 and 5/6, the search's rate step or the node test's length
     - new cases and checks; 29 of 30 and 20 of 20 caught in the landing run
   * - record
     - no ``runs/signoff.csv``
     - no run has been recorded
     - open

Notes the run printed, taken as they stand:

- The IHP extraction rules are nominal only, and the corners take max and min RC as its capacitance
  times 1.12 and 0.88.
- The multicycle paths of the 512-word SRAM reads (``constraints/func.sdc``) rest on the wrapper's
  assertion that a macro is never accessed in consecutive cycles, which every testbench run checks.
- The SRAMs are black boxes for DRC and LVS. Density rules were not checked.
- Power comes from the workload run without cell delays, so glitch power is left out.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - placed (placement 6)
     - sign-off run 1
   * - worst setup slack, slow (ns)
     - +1.120, ideal clocks
     - +1.199, extracted
   * - worst hold slack (ns)
     - not timed
     - +0.071
   * - router violations
     - no routing
     - 0
   * - checks failing on the layout
     - 12 with no layout to judge
     - 1 item (port buffers)

Run 2
-----

Run 2 judged the routed layout of placement 7 (the RTL of commit 007c814 and the routing script of commit c8d704a), with
``--record``, which wrote ``runs/signoff.csv``. It passed 27 checks. ``electrical`` stayed open on
the port-buffer item alone, and ``gatesim`` passed all 24 runs but failed on its stale pending row,
which is now removed. With the present pending list the run reads SIGNOFF OPEN.

::

    figures: bench_decoded_mbps=130.01 synth_cells=73933 die_area_um2=6.1977e+06
    core_area_um2=6.0812e+06 cell_area_um2=1.6581e+06 wire_length_um=5.7704e+06 power_mw=156.35
    period_ns=7.692 setup_slack_ns=0.95301 hold_slack_ns=0.053111
    SIGNOFF FAIL muscari_fec (not signed off): 27 passed; failed: gatesim; open: electrical
