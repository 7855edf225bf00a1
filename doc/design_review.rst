Muscari-FEC design review
=========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and who worked concrete cases through it. A second reading of the plan against the requirements added
the cases S1 to S5. Every case below held for the plan, and the specification was fixed before the
RTL was written. No requirement was eased.

The last column names the test or run that covers each case. Runs of the top-level testbench are named
by their plusargs (``test=NAME``), unit tests by their file under ``tb/unit/``. A case whose test does
not exist yet, or fails, is listed in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A DSS commutator reset to branch 0 at every sync byte visits branches 0 and 1 thirteen times a
       codeword and the rest twelve, so the round trip varies from 2094 to 2276 byte periods and no
       single delay aligns the pins.
     - high
     - The commutator free-runs modulo 12 in both standards (2244 byte periods always). DSS sync bytes
       then sit at channel offsets 0, 142, 232, 464, 554 and 786 of an 876-byte superframe, and node
       sync locks to that pattern.
     - ``test=acquisition`` (DSS cases), ``test=multipass`` (``dss_pinning``); the model's self-test of the interleaver and deinterleaver
   * - R2
     - Undoing a 180 degree lock by inverting pass-1 decisions leaves the delay line in channel
       polarity, so pass 2's pins are the complement of its input.
     - high
     - 180 degrees is a mapping of its own (both soft values negated), eight mappings in all. No
       decision is inverted.
     - ``test=acquisition`` (``acq_r12_m2``, sent at 180 degrees)
   * - R3
     - A toggle-qualified configuration crossing loses the configuration when one side is reset alone
       after an even number of writes.
     - high
     - Whole-bus request and acknowledge handshake. The core copy resets to the defaults and requests
       the bus on release of ``rst_n``, holding ``sym_ready`` low. Release of ``presetn`` sends the bus
       with a restart.
     - ``test=resets``, ``test=reset_sweep``
   * - R4
     - Exactly 16 erasures always decode. A codeword with 16 flags and one unflagged wrong byte is
       miscorrected, pinned and sent with ``ts_error`` low.
     - high
     - Erasure decode only with 1 to 12 flags, a locator degree equal to its roots inside the valid
       positions, and 2e + f <= 12 (case S1).
     - ``tb/unit/fec_rs_tb.sv`` (12 to 17 flags plus one unflagged error)
   * - R5
     - Erasure flags mark exactly the bytes that pins repaired. Eleven such flags and three unflagged
       errors give 17 for the erasure decode, where errors-only decoding corrects the codeword.
     - high
     - Errors-only decode first, erasure decode only if it fails. Both fit the decision window.
     - ``tb/unit/fec_rs_tb.sv`` (11 flags plus 3 errors)
   * - R6
     - Traceback with depth 128 and block 64 needs up to 72 clocks a block, since the bank of each
       read depends on the data, and falls behind at one step per clock.
     - high
     - Budget 3 clocks a read, so block >= 0.6 x depth. Depth 128 and block 96 use at most 84 of 96
       clocks.
     - ``test=workload`` (rate 1/2, a symbol every clock), the traceback overrun assertion,
       ``tb/unit/fec_viterbi_tb.sv``
   * - R7
     - SRAM data and mask inputs need about 0.4 ns of hold at the fast corner, so 1567 pins would each
       need a delay cell.
     - high
     - Every SRAM clock pin is taken early on purpose (about 0.3 ns at fast). SRAM fast views (-55 C)
       are paired with the cells' (-40 C).
     - ``checks/hold_buffers.py`` on each routed layout (0.56% of cell area on the first)
   * - R8
     - Cutting the active passes from 3 to 2 while running drops packets and shifts the packet phase,
       giving a malformed packet with ``ts_error`` low; going back replays stale delay-line contents.
     - medium
     - A decoding write restarts the core pipeline and keeps the configuration. ``ts_valid`` is low
       until the first codeword that entered after lock leaves the last active pass.
     - ``test=config_change``
   * - R9
     - Unwritten SRAM words read as X, so modulo metrics, flags and counters stay unknown after reset in
       a four-state simulation.
     - medium
     - Metrics cleared on every restart, fill tracking with neutral values for unwritten words, no
       counting before a pass is filled.
     - the four-state runs of the top after each reset (``make xcheck``, ``make xcheck-netlist``)
   * - R10
     - A descrambler restarted by the received 0xB8 leaves seven corrected packets wrongly descrambled
       after one corrupted group sync byte.
     - medium
     - The PRBS is reloaded by a packet counter modulo 8 from lock. Sync bytes are pinned to their
       expected values.
     - ``test=group_sync``
   * - R11
     - Four 784.48 um macros and a 140 um channel leave 12 um of keep-out in a 3290 um core, and at
       exactly 1.5:1 the row does not fit.
     - medium
     - Channel sized to its 91 pins (90 um), 10 um keep-outs, core 3290 x 2120 um at 1.55:1.
     - the floorplan script and the floorplan check (``make check-floorplan``)
   * - R12
     - About 3.5 mm from the south-centre pin to the far corners, five levels for 14,000 sinks and two
       cascaded clock gates estimate 2.9 to 3.3 ns of insertion against the 3.0 ns cap.
     - medium
     - One clock gate per register group with a buffered output, a stage budget, and a redesign of any
       tree over 2.7 ns before routing.
     - ``checks/clock_insertion.tcl`` after the tree and after routing (registers 1.99 to 2.23 ns at the slow corner on the first routed layout)
   * - S1
     - With 12 flags and 7 unflagged errors the erasure decode has four syndromes left for two errors,
       and about 28% of random syndromes give two valid roots (7% with 10 flags). The codeword leaves
       with wrong data, ``ts_error`` low, counted as corrected.
     - high
     - The second decode is accepted only when 2e + f <= 12 in every pass. Otherwise the received bytes
       are kept and the codeword counts as uncorrectable.
     - ``tb/unit/fec_rs_tb.sv`` (15 wrong bytes, 12 flagged)
   * - S2
     - The DSS offsets are multiples of 554 modulo 876, so a phase shifted by 554 matches five of six
       sync bytes with misses never consecutive, and a DVB-S group phase one packet off matches six of
       eight. Lock to such a phase holds forever.
     - high
     - Every phase is scored over whole superframes. Lock needs one phase alone to hit every sync
       position, and while locked every phase is still scored.
     - ``test=acquisition`` (``dss_offset554``), ``tb/unit/fec_sync_tb.sv``
   * - S3
     - A write in the first APB cycles after ``presetn`` rises is acknowledged by a zero-wait slave
       whose registers are still in reset, and is lost.
     - medium
     - ``apb_ready`` is low while the internal APB reset is active. A waiting access phase completes
       after one wait cycle without its setup phase.
     - ``test=resets`` (access in the first cycle after each reset), ``tb/unit/muscari_fec_smoke_tb.sv``
   * - S4
     - A decoder that meets 204 byte periods per codeword falls behind on back-to-back DSS codewords
       (146 byte periods) that both need the second decode, and three results can be live at once.
     - medium
     - Throughput of one codeword per 1168 clocks including both decodes, and three result slots.
     - ``tb/unit/fec_rs_tb.sv`` (back-to-back DSS codewords)
   * - S5
     - After a restarting write, the next APB read comes before a new status snapshot can cross, so
       software reads the old lock as the new one.
     - medium
     - A restarting write clears lock and hypothesis status in the ``pclk`` domain at once, and
       snapshots older than the write are discarded by a generation number.
     - ``test=registers``, ``tb/unit/muscari_fec_smoke_tb.sv``

Checked and found to close: the delay-line budget (21568 steps needed against 21845), the deinterleaver
and codeword buffer capacities, the memory access rates at rate 1/2, and the SRAMs' VDDARRAY pins,
which a Metal5 strap pitch under 70 um crosses.
