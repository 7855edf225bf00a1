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
     - ``tb/unit/fec_rs_tb.sv`` (12 to 17 flags plus one unflagged error), ``test=multipass``
       (``erasure_r4_dvbs``, ``erasure_r4_dss``) and ``make pins``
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
     - Channel sized to its 91 pins (90 um), 10 um keep-outs, core 3290 x 2120 um at 1.55:1. The
       outline has since been redrawn for 1.5:1 with three 512x64 macros a row (see F1 to F17).
     - the floorplan script and the floorplan check (``make check-floorplan``)
   * - R12
     - About 3.5 mm from the south-centre pin to the far corners (4.1 mm from the pin of the 1.5:1
       floorplan, see F8), five levels for 14,000 sinks and two
       cascaded clock gates estimate 2.9 to 3.3 ns of insertion against the 3.0 ns cap.
     - medium
     - One clock gate per register group with a buffered output, a stage budget, and a redesign of any
       tree over 2.7 ns before routing.
     - ``checks/clock_insertion.tcl`` after the tree and after routing (registers 1.99 to 2.23 ns at the slow corner on the first routed layout)
   * - R13
     - The node test summed pass 1's state-0 metric growth over 256 steps. That growth falls with the
       noise for right and wrong hypotheses alike, so at 2/3 to 7/8 and 6/7 their sums overlapped and
       searches there rested on the dwell. The RTL also summed the window two steps earlier than the
       model and emptied the depuncture buffer at each change of hypothesis, so the next hypothesis
       started on a symbol that depended on when symbols arrived.
     - medium
     - The test takes the excess of the growth over the hard-decision cost, with a window and a scale
       of ``NODE_THRESHOLD - 512`` by rate, and rejects at the first step above the limit. A restart
       takes effect after the step that raised it, and the buffer keeps received values, so the new
       hypothesis starts at the first symbol the old one did not use. The mapping ``m ^ 5`` at 5/6 and
       6/7 fits the code as well as the right one and is left to the dwell.
     - ``tb/unit/fec_sync_tb.sv`` (excess, decision step and search order against a reference),
       the model's node test self-tests, ``test=acquisition`` (``+search_order`` and the mid-stream
       searches ``search_r23`` to ``search_r78`` and ``search_dss67``)
   * - R14
     - A reset of one side in the middle of a transfer could let the other side load a changing bus.
       ``rst_n`` cleared the held snapshot while the registers captured it, so a generation taken
       before the reset could pass with counters half cleared, and after 16 writes the snapshot of a
       core without configuration matched generation 0. ``presetn`` cleared the held configuration in
       the cycle that the core could load it, and after it an old snapshot could carry generation 1.
     - high
     - The held buses have no reset and change only as their request rises. Each receiver holds its
       acknowledge high in reset and until it sees the request low, and the core clears its generation
       while a synchronized level shows the APB side in reset. Generations skip 0, the status
       acknowledge rises with the first capture, and the first snapshot after a core reset waits four
       cycles.
     - ``test=reset_sweep +crossing``, ``tb/unit/muscari_fec_smoke_tb.sv`` (crossing resets)
   * - S1
     - With 12 flags and 7 unflagged errors the erasure decode has four syndromes left for two errors,
       and about 28% of random syndromes give two valid roots (7% with 10 flags). The codeword leaves
       with wrong data, ``ts_error`` low, counted as corrected.
     - high
     - The second decode is accepted only when 2e + f <= 12 in every pass. Otherwise the received bytes
       are kept and the codeword counts as uncorrectable.
     - ``tb/unit/fec_rs_tb.sv`` (15 wrong bytes, 12 flagged), ``test=multipass`` (``erasure_s1_dvbs``,
       ``erasure_s1_dss``) and ``make pins``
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

Floorplan review
----------------

The 1.5:1 floorplan was reviewed against its derivation in the specification and against the
layout of placement 8, with the earlier layout of placement 7 beside it. The review measured wire
lengths, channel cuts, congestion, insertion and drop on the DEFs and reports. It ran no DRC,
LVS or sign-off. The cases are F1 to F17.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - finding
     - severity
     - fix
     - state
   * - F1
     - The text said that every macro faces the logic that uses it. Only the survivor banks do; the
       other 16 macros face a 40 um band before the back of a neighbour. The wrapper nets of the
       deinterleavers of passes 1 and 3 reach 304 and 225 um at the 90th percentile (156 and 198 um
       before), because their logic sits beyond bank B.
     - text fault, weakness
     - Text corrected. A region for each pass's deinterleaver and Reed-Solomon logic at the foot
       level would shorten these nets.
     - text fixed, layout listed (slack on these paths over +1.5 ns). Regions were tried in
       release 1.1.1 and left off (``runs/logic_regions.rst``)
   * - F2
     - The bank channels, meant as routing room for bank B's pins, are 39 to 50% filled with logic
       of the feedback paths, deinterleavers, node sync and Reed-Solomon decoders.
     - weakness
     - The text now counts the channels as logic area. The cells beside both corners of every bank
       B pin edge are held to 40% density over 40 um.
     - fixed from placement 10
   * - F3
     - The reinterleaver into pass 3 sits behind bank A. Its wrapper nets total 17.9 mm against 6.5
       mm before (90th percentile 675 um), and the head-row gaps beside it are 8 to 21% used.
     - weakness
     - A region for its logic in those gaps.
     - listed; tried as regions in release 1.1.1, left off (``runs/logic_regions.rst``)
   * - F4
     - Pass 3's Reed-Solomon logic sits in the east column channel, 1559 um from its codeword buffer,
       and shares that channel with pass 2's. The east edge gap is 50 um.
     - weakness
     - A region for each decoder at the foot of its own column, or column 3 moved west.
     - listed; tried as regions in release 1.1.1, left off (``runs/logic_regions.rst``)
   * - F5
     - The APB channel opened onto the back of the head macro of pass 2, so every APB wire turned west
       in the 40 um band. Metal3 there was at 93% of its tracks after derating.
     - weakness
     - North row reordered: delay macro, APB channel over the first column channel, reinterleaver,
       two delay macros.
     - fixed from placement 9
   * - F6
     - Feedback 1's logic was 983 um from its reinterleaver in the north row (577 um before).
     - note
     - The reorder of F5 puts the reinterleaver over pass 2.
     - fixed from placement 9
   * - F7
     - The run record put the tightest gcell below bank B of pass 1. It lies 20 to 48 um east of that
       bank, among 49 nets of pass 1's Reed-Solomon decoder, at 97 to 98%.
     - note
     - Record corrected.
     - fixed
   * - F8
     - The trunk ends 535 um west of the die centre, while the text said the middle of the die. The
       far SRAM taps hang on relay wires of 2.3 mm (23.4 mm of relay wire against 17.4 mm before),
       and the worst tree slew rose from 0.181 to 0.246 ns. Register arrivals spread over 232 ps
       (198 ps before).
     - text fault, weakness
     - Text and budget corrected. Hanging each SRAM tap on a tree net near its macro would cut the
       relay wire.
     - text fixed; from release 1.1.1 each tap hangs on the nearest tree net within half the
       tolerance, 11.4 mm of tap and relay wire (``runs/clock_tree_power.rst``)
   * - F9
     - The insertion check after the tree had not been run on placement 8.
     - note
     - ``make check-clock-tree`` is part of ``make signoff``.
     - fixed
   * - F10
     - The early SRAM clock still holds (0.68 to 0.88 ns at the slow corner, 0.28 to 0.36 ns at the
       fast one), but the eight worst hold endpoints are delay-macro data inputs, the closest 0.056 ns
       beyond 60 ps.
     - note
     - None while the ECO keeps its margin.
     - listed for the ECO
   * - F11
     - The die has 1.7% headroom under the die area goal, so about 4.8% more cell area at 58%
       would break it, and the floorplan script itself does not test the goals.
     - weakness
     - The sign-off goals judge die area and aspect on every whole run.
     - listed
   * - F12
     - The floorplan script is drawn for three passes, while the RTL allows two.
     - weakness
     - Stated in the specification; the script stops on any other count.
     - fixed in the text
   * - F13
     - The text gave 2770 um for an edge row with keep-outs; that is the macros alone.
     - text fault
     - 2850 um.
     - fixed
   * - F14
     - R11, R12, the README and two sentences of the floorplan section described the earlier layout
       or the wrong layers (signals are routed on Metal2 to Metal5, pins on Metal2 to Metal4), and the
       VDDARRAY span was given for R0 macros only.
     - text fault
     - Updated.
     - fixed
   * - F15
     - The output unit is 1.2 mm from the stream pins, and the framing logic of passes 1 and 3 over
       1.1 mm from its array.
     - note
     - None while those paths keep +2.5 ns.
     - listed
   * - F16
     - Links between delay segments are about 1.5 mm, and delay line 2 ends in the south-east corner,
       755 um from pass 3's array.
     - note
     - Text corrected; these paths keep at least +5.0 ns.
     - fixed in the text
   * - F17
     - The core reset passes 21 repeaters before its tree (3.77 ns against the 7.0 ns bound), scan
       legs run up to 1.83 mm, and MX macros get three Metal5 straps over VDDARRAY where R0 get four.
     - note
     - None.
     - listed

Checked and found sound: outline and utilization (core 3018.72 x 2014.74 um at 57.95%, die
6,195,470 um2 at 1.491), keep-outs and rows, the cuts of the column, APB and south channels
against their tracks, the worst path (the add-compare-select loop, not the floorplan), the ECO's
room, the grid over every macro, pins and port buffers (each within 42 um of its pin), and the scan
chains.

Spare pool review
-----------------

The Spare cells and Post-route ECO sections of the specification were read against the requirements,
the spare stage, the ECO stage and their reports, by a reading independent of their derivation. The
cases are P1 to P12.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - finding
     - severity
     - fix
     - state
   * - P1
     - The pool's share (2.05%) was counted against the cells placed before the tree and repair, and
       the specification left the share open.
     - fault
     - The share is given against the routed base's placed instances, from the release run.
     - fixed; release 1.2 run
   * - P2
     - In the ECO's own timer two nets stayed over 1.0 ns in the shift and free modes, and one split
       had made a net worse (0.91 to 1.18 ns) by putting a spare far from a weak driver.
     - fault
     - A spare beyond a net's far loads is not taken; the base's transitions are left to sign-off's
       electrical check, which reads those pins at 0.89 ns. The nets cannot be mended by metal.
     - listed (``runs/eco_metal_only.rst``, attempts 5 to 7)
   * - P3
     - The logic kit and the spare flops cannot be used under the ECO revision's sign-off, which
       freezes logic and the clock tree.
     - note
     - They serve a later functional ECO with a sign-off set-up of its own; the integration notes say so.
     - listed
   * - P4
     - The hold capacity at the delay-line macros, where the worst hold endpoints are, was unproven.
     - weakness
     - Trial at a 70 ps margin: 84 endpoints padded, 42 found no delay cell within 150 um at three
       macro edges; the ECO now falls back to a spare buffer.
     - measured (``runs/eco_metal_only.rst``, hold capacity)
   * - P5
     - Sites move to the spot with the least cell area, which does not measure routing demand.
     - weakness
     - The ECO takes back any change whose route detours over 150 um (two in attempt 7).
     - listed
   * - P6
     - Sign-off had not run on a base with spares (equivalence, LVS, DRC, gatesim).
     - risk
     - Whole sign-off run on both revisions.
     - release 1.2 run
   * - P7
     - Only a cluster's first cell was kept out of the keep-outs; three tie cells stood in macro halos.
     - fault
     - Both ends of a cluster must be allowed.
     - fixed (spare stage)
   * - P8
     - The pool promises 120 um, but the ECO took spares up to 200 um away.
     - fault
     - The ECO's reach is 150 um.
     - fixed (ECO stage)
   * - P9
     - "Reroutes only the changed nets" did not match the counts: the ECO counted new nets apart
       and the check found one net that the router touched beside them.
     - text fault
     - The ECO check reports changed nets and other nets the router touched apart.
     - fixed; ECO check in the release 1.2 run
   * - P10
     - A rerouted net can break the antenna rule, and no diode can be added.
     - risk
     - Jumpers only; no violation in any attempt.
     - listed
   * - P11
     - Used spare delay cells are not counted by the hold-buffer check, which reads the base.
     - note
     - The ECO check lists spares used by kind; even all 495 delay cells would keep hold cells near 1.2%
       of cell area.
     - listed
   * - P12
     - The spare plan cited a record that did not exist, and the integration notes said nothing of
       the pool.
     - text fault
     - ``runs/spare_plan.rst``; integration notes, Spare cells.
     - fixed

Checked and found sound: the lattice covers the core within 100 um along x plus y with half the
sites of a square grid, the pool table matches the stage's report, the tie-off (eight inputs to a tie
at most, outputs open, gates and ties dont_touch, flops held in reset and off the chains), no spare
in a relief box, the ACS channels found by query, and the metal-only result (no cell added, removed,
resized or moved; TopVia1 and TopMetal1 unchanged).

Decap plan review
-----------------

The Decoupling capacitance part of the specification's Power section and its demand table were
read against the requirements by a reading independent of their derivation, which recomputed every
tile of the table and reran the cell capacitances in ngspice. The cases are D1 to D8.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - finding
     - severity
     - fix
     - state
   * - D1
     - The SRAMs' access charge was left out, though the kit's Liberty puts the whole access energy
       (68.9 pJ read, 80.0 pJ write for a 512x64) on the clock's rise: 195.8 pC a cycle, more than
       the logic's burst.
     - high
     - Each macro's charge, less the supply's share over its 3.8 ns clock-to-output, goes to the
       tiles within 100 um of it (99 pC); its own capacitance counts as zero.
     - fixed; demand table of release 1.3
   * - D2
     - The 54 mV budget was not tied to timing, which signs off on the flat 1.08 V library, while
       the plan's own droop figures were two to four times the budget.
     - high
     - The budget is what the slow corner's setup margin absorbs: data cells at +12.4% (54 mV on
       an FO4 chain) leave +0.095 ns, +24% (95 mV) leaves -0.622 ns. The block's droop with all its
       decaps stays over the budget, and the integration notes give the chip the 2.2 nF still
       needed.
     - open; stated in the specification and integration notes
   * - D3
     - The clock buffers' charge was split half to each edge, but the nets they drive charge from
       VDD only on the rising edge (the register clock pins alone take 7.6 to 8.1 of 17.7 mW).
     - medium
     - Half of the internal charge at each edge, all of the driven nets' switching at the rise.
     - fixed; demand table of release 1.3
   * - D4
     - 1.69 nF of free sites stayed plain fill while 1.16 nF was short, although charge flows between
       tiles.
     - medium
     - Every tile beside a short tile is filled as well: 3.74 of 3.95 nF of free sites now hold
       decaps.
     - fixed; release 1.3 base
   * - D5
     - FIRM decaps in every free site leave no room for an ECO that adds or sizes cells.
     - medium
     - The release's ECO is metal-only on the spare pool, which keeps four free sites around each
       spare; a later change that adds cells may remove decaps in its way.
     - listed (integration notes)
   * - D6
     - The supply's credit in the burst was taken on the whole cycle's charge, though the logic's own
       draw in the burst takes its share of that supply, so the need read about 145 pF low.
     - low
     - The credit counts the edge's charge alone.
     - fixed; demand table of release 1.3
   * - D7
     - Registers were counted as quiet cells (359 to 466 pF of the 833 pF credit), though they switch
       in the burst.
     - low
     - Registers and clock buffers are left out of the quiet-cell credit (345 pF now).
     - fixed; demand table of release 1.3
   * - D8
     - The table's release, the arrays' density (45% against 51% in the tiles) and the corners of
       each input were not stated consistently.
     - text fault
     - The specification names the release of each input, the corners, and the arrays' sizing
       density against the tiles' density.
     - fixed

Checked and found sound: the charge per cycle (6.41 pC per mW at 1.20 V and 130 MHz), the region
sums of the table, the need formula on all 651 tiles, the decap cells' sizes and gate areas, their
capacitance at the slow corner (33.8 and 17.1 fF, rerun), the quiet-cell density of 0.5 fF/um2
against fresh AC runs of inv_1, nand2_1 and sdfrbpq_1, and the clock root's buffers being counted.

150 MHz timing budget review
----------------------------

The specification's timing budget at 150 MHz (Timing, Budget at 150 MHz) was read against the
requirements and the grade's locked limits by a reading independent of its derivation, which
recomputed every class from the 130 MHz sign-off run's timing table and checked the grade's first
sign-off timing run. The cases are T1 to T8.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - finding
     - severity
     - fix
     - state
   * - T1
     - The budget left out supply droop. By the decap plan's own method the grade's first build
       (+0.457 ns) absorbs only about 35 mV, the flow already assumed 36 mV without a figure in the
       specification, and at that budget the need is about 9 nF against 3.95 nF of free sites, so
       the 2.2 nF passed to the chip is the base's figure, not the grade's.
     - high
     - The grade's budget is derived in Decoupling capacitance (``make droop-margin``: +8% leaves
       +0.028 ns, +10% -0.079 ns, so 36 mV), with its own demand table (8.4 nF) and about 4.8 nF
       passed to the chip in the integration notes.
     - fixed; runs/grade_150.rst
   * - T2
     - The register arrival spread broke the 0.287 ns cap by the flow's own clock report (0.293
       ns on the first build) and nothing checked it; the rule to redesign the tree on a spread
       seen at sign-off cannot act before routing.
     - medium
     - The spread is defined on sign-off's register clock arrivals at the slow corner (0.279 ns on
       the first build), and ``checks/register_spread.py`` holds it to 0.287 ns in ``make signoff``.
       A skew bound on the tree builder made it worse (0.303 ns) and was dropped.
     - checked; 8 ps of margin, listed as a weakness
   * - T3
     - The ACS fallback, a lower array density, makes the array taller at the same width, so the
       exchange wires grow by about 12% rather than shrink.
     - medium
     - The arrays keep their density; the fallback is hand upsizing of the loop's cells.
     - fixed in the specification; not needed (the loop closed by repair)
   * - T4
     - The class table left out five classes that the script reports, among them the transport
       stream's output stage, which read +0.756 ns on the first build, tighter than two listed
       classes.
     - medium
     - Every class is listed, the output stage with setup repair.
     - fixed
   * - T5
     - The specification said that SRAM writes keep about 5 ns; release 1.3's writes kept +0.86 to
       +3.36 ns, and the delay line's address write loses 0.914 ns to the early macro clock, not
       0.7 ns.
     - medium
     - The write margins of each macro kind and the measured advance stand in the budget, and the
       Clock tree section no longer gives the 5 ns.
     - fixed
   * - T6
     - The path-class script chose crossings by startpoint, so 436 same-clock core paths and 71
       APB paths took the crossing's 0.6 ns move, and the class's worst on the first build was a
       scan path.
     - low
     - A crossing is a path between clk and pclk by the sink rows of sign-off's table, or from an
       asynchronous input.
     - fixed
   * - T7
     - Both acknowledge crossings fell into the class "other" and took the core's move.
     - low
     - Classified by clock, as in T6.
     - fixed
   * - T8
     - The port rows mixed the scan ports (chain 16 on pclk with 9 ns) into the 3.1 and 3.5 ns
       rows and hid the functional ports, which lost more than the 1.025 ns assumed (1.43 ns on
       a symbol input, 1.37 ns on sym_ready).
     - low
     - Symbol inputs, sym_ready, stream outputs and scan ports have rows of their own, and the
       budget says that a port path moves with the registers' mean clock arrival as well.
     - fixed

Two-pass derivative review
--------------------------

The derivative's plan (specification, Two-pass derivative) and its first layouts were read against
the requirements, the architecture and the derivative's locked limits by a reviewer who had no part
in the plan. The reviewer recomputed figures from the DEFs, the sign-off timing tables and the
decap tables, and reran the droop margin and current density checks read-only. The cases are D1 to
D13. D14 was found afterwards by the pin-order check that D1 asked for.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - id
     - finding
     - severity
     - fix
     - state
   * - D1
     - The architecture keeps the released pin order and sides. The sides were kept, but the pin
       placer ordered every edge by wire length, and the floorplan check looked at sides only.
     - high
     - Each edge is placed as ordered groups in the released base layout's order
       (``flow/released_pin_order.csv``), and ``checks/floorplan.py`` compares the order for the
       base and the derivative (a release 1.4 layout with another order fails it).
     - fixed; ``make NUM_PASSES=2 check-floorplan``
   * - D2
     - The 95 mV budget rested on the first build's margin (+0.121 ns at 24%). The skew bound took
       0.17 ns of it, and on the bounded tree 24% left -0.091 ns, about 89 mV.
     - high
     - The budget is measured again on the layout with the released pin order, on which 24% leaves
       +0.062 ns, so 95 mV stands. The demand table was written again from that layout's power run.
     - fixed; ``make NUM_PASSES=2 droop-margin``, runs/derivative_2pass.rst
   * - D3
     - Neither signed-off layout held a decap, and the layout with decaps had no finished sign-off
       run.
     - medium
     - The whole sign-off run is made on the final layout with its decaps.
     - fixed; sign-off run of the derivative (runs/derivative_2pass.rst)
   * - D4
     - The reinterleaver was said to stand under pass 2's foot. It lies under the channel between
       the columns, with 20 um under pass 2's column, and pass 1's decoder lies in the channel too.
     - low
     - Text and script comment corrected.
     - fixed
   * - D5
     - The delay line was said to start beside the symbol pins. Its first macro lies 865 um below
       them.
     - low
     - Text corrected: the line starts in the west, where the sync writes it. The links have 2.6 ns
       of slack, so the order was kept.
     - fixed (text)
   * - D6
     - The 50 ps skew bound is not met as such (the builder keeps 111 ps back and reached 100 ps),
       and its cost was not stated.
     - medium
     - The cost is stated (setup -0.17 ns, hold -17 ps, clock power +1.1 mW, 131 more leaves).
       Bounds of 80 and 110 ps gave the unbounded tree and its 0.300 ns spread; 150 ps was not tried.
     - stated; the bound is an observed setting
   * - D7
     - The decap left to the chip was the difference of totals (0.27 nF). Tile by tile the
       shortfall is 0.87 nF, and spread over the die the placed decaps give about 107 mV.
     - medium
     - Both figures are given (final build: 0.24 nF by totals, 0.91 nF by tiles, about 105 mV
       spread), and the integration notes pass 0.91 nF to the chip.
     - stated; specification, Two-pass derivative
   * - D8
     - The integration notes had nothing on the derivative.
     - medium
     - A section gives its outline, pin positions, SRAMs, clock arrivals, power, decap and views.
     - fixed; integration notes, Two-pass derivative
   * - D9
     - The arrays hold about 64% of cell area, not the 52% of their region setting, which is why
       their tiles are short of decap room.
     - low
     - Stated in the specification.
     - stated
   * - D10
     - The droop margin run slows data cells only; the tree's leaves in the drooping tiles are not
       slowed, which could move skew by more than the hold margin.
     - medium
     - Stated as the method's assumption (the block's too). Not run.
     - open, listed as a weakness
   * - D11
     - The SRAM taps miss their target by up to 88 ps, against the block's 40 ps rule (the block's
       own come within 70 ps).
     - low
     - The measured SRAM clock lead is stated (0.65 to 0.87 ns slow, 0.24 to 0.36 ns fast). SRAM
       input hold passes (+0.055 ns worst).
     - stated
   * - D12
     - The reset crossing test is not run on the derivative.
     - medium
     - It cannot run on the locked testbench at two passes (it writes three passes and expects them
       back). Release 1.6 runs it as an extra bench of the derivative's sign-off configuration, the
       same testbench set up on ``dss_pinning_2pass`` (``tb/two_pass_crossing.py``), which passes
       every crossing group at two passes and counts in coverage and mutants.
     - fixed
   * - D13
     - Small mismatches: 785 against 783 um of column height, 31 against 33 supply pin shapes, the
       demand table's source, a stale floorplan check log.
     - low
     - Corrected.
     - fixed
   * - D14
     - The 150 MHz grade of release 1.4 was said to keep the released pin order, but its pins
       follow the pin placer's order at 6.667 ns on every edge.
     - medium
     - The grade is left as released. With the released order its global route left one edge over
       capacity at a corner of pass 3's bank B (one attempt), and the released configurations stay
       as they are in this release. The integration notes say that the grade needs its own
       abstract.
     - open, listed in the README
