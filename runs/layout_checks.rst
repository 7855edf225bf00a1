Layout checks
=============

Three of our own checks cover the targets that the sign-off command does not measure. Each runs on a
database or DEF of the flow and exits 1 on a failure, on an unread line and on a missing input.

- ``checks/clock_insertion.tcl`` reads one mode and one corner a session and reports the insertion
  delay at every register, clock-gate and SRAM clock pin, by clock gate, with the advance of each SRAM
  against the register mean. It fails on any sink over the limit that it is given (3.0 ns at the slow
  corner) and, where the SDC sets ``set_max_transition -clock_path``, on any pin of the tree over it.
- ``checks/hold_buffers.py`` adds up the area of the hold buffers (the repair's ``hold<N>`` cells and
  any delay cell) in a DEF against 2% of the cell area without macros, fill and antenna diodes.
- ``checks/eco_margin.tcl`` counts the nets over 1.0 ns of slew and the hold endpoints that fail at
  60 ps of hold uncertainty, and fails when the ECO would need more changes than 3% of the instances
  (fill aside), or more hold area than 2% of the cell area with one delay cell a short endpoint.

On the routed layout
--------------------

``make check-layout`` on the extracted final layout:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - result
   * - clock insertion, func and shift, slow
     - registers 1.99 to 2.23 ns, SRAMs 1.12 to 1.46 ns
     - pass
   * - clock insertion, func and shift, fast
     - registers 0.90 to 1.03 ns, SRAMs 0.56 to 0.70 ns
     - pass
   * - clock slew, every mode and corner
     - worst 0.18 ns, no limit in the SDC
     - pass
   * - hold buffers
     - 973 cells, 9,243 um2, 0.557% of 1,658,541 um2
     - pass
   * - ECO margin, slow
     - no net over 1.0 ns (worst 0.93), no hold endpoint short at 60 ps (worst +0.117)
     - pass
   * - ECO margin, fast
     - no net over 1.0 ns (worst 0.41), no hold endpoint short at 60 ps (worst +0.062)
     - pass

Bad inputs
----------

Each check was seen to fail:

- The clock insertion check on the placed database, which has no tree, reported 14,475 items, for
  example ``insertion 38.138 ns at gen_pass[3].u_pass.u_viterbi.u_bank_b.u_macro/A_CLK over 3.000 ns``.
  It also failed the first stock tree (registers up to 3.78 ns). With an SDC that adds
  ``set_max_transition 0.15 -clock_path [all_clocks]`` it failed 17 pins of the final tree, for
  example ``clock slew 0.162 ns at clkbuf_1_1__f_clk_trunk_3/X over 0.150 ns``.
- The hold-buffer check failed a DEF cut short (``260 components read, 89922 declared``) and the tree
  stage's DEF against a limit of 0.5% (``hold buffers take 0.673% of cell area``).
- The ECO margin check on the placed database failed with 52,740 changes against a budget of 2,584
  and 860,904 um2 of hold area against 31,734 um2. Pointed at a database that does not exist, it
  exits 1.
