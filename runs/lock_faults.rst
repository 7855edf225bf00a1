Node sync, depuncture and status: four faults at the ports
==========================================================

Four faults were seen at the block's ports, at three passes and at two. All four lie in the RTL
that every configuration shares (``fec_sync_lock``, ``fec_sync`` and ``fec_sync_depuncture``), so
one RTL change mends them and every configuration was laid out again (Release 1.7: make signoff
from a clean checkout). Each fault has a test that fails on the RTL before the change (commit
e9e1df8) and passes on the mend. The locked testbench and cases are unchanged, and the model gives
the same attempts, lock step, packets, errors and counts as before on all 46 cases in
``tests/cases`` that existed before this change.

Lock built on a payload byte
----------------------------

Cause. In DSS the locked score counted only the six framings anchored at the candidate (phase
``phi`` predicting ``554 (k - phi) mod 876``). A candidate on a payload byte at offset 322 (or 696)
gives a framing one codeword off the stream's own, which shares five sync positions with it. That
framing locks at ``LOCK_COUNT`` 1, and the stream's own framing, six hits against five, is not among
the six that were scored, so no superframe is bad and the lock is kept with every packet flagged.

With a payload byte equal to the sync byte in every packet the runs showed more than the fault's
first reading. Byte 34 of every packet puts the sync value at twelve positions ``554 m mod 876``
(m = -6 to 5). From offset 322 and from the true sync bytes of codewords 0 to 4 several framings
hit six of six, so every verify superframe ties. The old rule then counted again without end, and
the block never locked. From offset 180 (m = -6) the only survivor is a framing that shares no
sync position with the stream's own and hits six of six, and that false lock was kept.

Mend.

- While locked in DSS the score follows the locked framing and counts the ten framings shifted
  from it by one to five codewords either way, every framing that shares a sync position with it.
- A run of six superframes of uncorrectable pass 1 codewords (36 in DSS, 48 in DVB-S) drops a lock
  like ``LOSS_COUNT`` bad superframes. A framing that copies the sync pattern exactly is caught by
  its codewords, since its sync positions cannot reject it. The locked cases' longest runs of
  uncorrectable pass 1 codewords are 7 (``dss_pinning``) and 8 (``pinning_gain``).
- A verify superframe that ends with two or more pairs alive ends the candidate, and the hunt skips
  the candidate's byte of the next superframe, which would only start the same tie again.

Test. ``make lock-runs`` runs ``tb/lock/lock_cases_tb.sv`` on the cases of ``model/cases.py --lock``
(DSS rate 1/2, fixed hypothesis, 8 dB). The bench compares every hypothesis restart of the core
(its outcome and steps) with the model's attempts, the final lock's superframe phase, STATUS, and
every packet after the final lock with its ``ts_error``.

.. list-table:: Lock cases (first candidate, RTL before and after the mend)
   :header-rows: 1

   * - case
     - first candidate
     - before
     - after (model and RTL)
   * - ``lock_data322``
     - payload byte at 322, ``LOCK_COUNT`` 1
     - false lock kept, 143 of 143 packets flagged
     - lost after 28,352 steps, true lock 19,584 steps later, 108 packets clean
   * - ``lock_data696``
     - payload byte at 696
     - false lock kept, 143 of 143 flagged
     - lost after 28,352 steps, true lock after 100,688 more, 39 clean
   * - ``lock_data322_3pass``
     - as ``lock_data322``, three passes
     - false lock kept, 143 of 143 flagged
     - lost after 28,352 steps, true lock after 11,440 more, 115 clean
   * - ``lock_field322``
     - byte 34 of every packet, candidate at 322
     - no lock
     - a false lock from offset 180 lost after 89,329 steps, true lock after 56,719 more, 240 clean
   * - ``lock_field0``
     - the same, codeword 0's sync byte
     - no lock
     - a false lock lost after 119,937 steps, true lock after 133,807 more, 148 clean
   * - ``lock_field142``
     - the same, codeword 5's sync byte
     - true lock (control)
     - true lock after 14,336 steps, 353 clean
   * - ``lock_field180``
     - the same, offset 180
     - false lock kept, 353 of 353 flagged
     - lost after 76,449 steps, true lock after 133,807 more, 185 clean

The two-pass twin of ``lock_data322_3pass`` fails before and passes after in the same way, and the
two-pass build passes 7 of 7 (``make NUM_PASSES=2 lock-runs``). A one-step change of an attempt in
the model's list, or a one-byte change of the expected stream, fails the bench.

Each case takes 8 to 22 s in the simulator. The false lock from offset 180 holds for about
62,000 steps, during which 35 packets leave with ``ts_error``, before its codewords drop it. A relock
in the constant field takes up to 133,807 steps and 45 false candidates, the same in the model and
the RTL, since each tie costs a superframe. In the one-byte cases the false lock is gone after
three superframes, before any packet leaves.

Rate 1/2 at puncture phase 1
----------------------------

Cause. At an odd phase a step takes Y of one symbol and X of the next, so one bit always stays in
the depuncture buffer. The grant counted the bits left, the bits kept for a rewind and the two in
flight against 6 of 8, read 3 + 2 + 2 = 7, and dropped ``sym_ready`` on one clock of four.

Mend. The buffer holds 16 entries and a symbol is granted while at most 7 bits are counted, so it
holds at most 9 bits (the buffer's assertion bounds it there). Even counts behave as before.

Test. ``depuncture_gap`` in ``make lock-status`` (``tb/lock/lock_status_tb.sv``) counts
``sym_ready`` and steps over 10,000 clocks of ``sym_valid``:

.. list-table:: Symbols and steps in 10,000 clocks
   :header-rows: 1

   * - hypothesis
     - before
     - after
   * - rate 1/2, phase 1
     - 7,500 symbols, 7,500 steps
     - 10,000, 10,000
   * - rate 1/2, phase 0
     - 10,000, 10,000
     - 10,000, 10,000
   * - 2/3, 3/4, 5/6, 7/8, 6/7 (one phase each)
     - 7,500, 6,667, 6,000, 5,714, 5,833 symbols, a step a clock
     - the same (7/8 5,715)

Loss of lock and the superframe phase
-------------------------------------

Cause. A loss cleared ``locked`` and left ``superframe_phase`` until the restart two clocks later.

Mend. A loss clears both on the same edge.

Test. ``status_phase`` loses a DSS lock at superframe phase 4 twelve times (``LOSS_COUNT`` 1) and
reads STATUS back to back, and checks the core's status on every clock. Before: 24 clocks after 12
of 12 losses, and 6 of 50,466 STATUS reads of 0x00040000. After: no clock and no read.

Lock on the dwell's last step
-----------------------------

Cause. ``fec_sync_lock`` declared lock at the superframe's end whatever the dwell, and ``fec_sync``
raised the dwell's request a clock later.

Mend. The lock unit takes the dwell's last step from ``fec_sync`` and then declares neither a lock
nor a move to ``m ^ 2``.

Test. ``dwell_lock`` starts a rate 1/2 search stream (``HUNT_DWELL`` 7) so that its lock would come
on step 7,745, the dwell's last, twelve times at clock offsets 0 to 11. Before: the core showed
lock for 12 clocks in 12 of 12 runs, STATUS read 0x00010001 three times and IRQ_STATUS read 0x1
after the move in one run. After: none, and the move to mapping 1 comes after 7,746 steps.

Sign-off benches
----------------

The lock benches were tried as extra benches of the sign-off configurations, so that coverage and
mutants would count the lock rule's later steps. Coverage ran with them (98.84% of lines and 98.63%
of branches on the base, 98.5% and 98.1% by the design's own bench), but the mutants check builds
every bench on a flattened netlist, where the benches' probes of the core's hierarchy do not exist,
and the derivative's mutants check failed to build them in the first release run, which was
stopped. They run in the landing checks and in ``make lock-status`` and ``make lock-runs`` only, and
mutants in the new logic are judged by the locked testbench alone.

What is not covered
-------------------

- The lock cases are DSS only. The codeword run and the tie rule act the same in DVB-S, but no
  DVB-S stream with a false lock was written, since a DVB-S framing needs the group pattern of eight
  sync bytes, which dispersal scrambles in a constant payload.
- The codeword run drops a true lock where pass 1 fails 36 (48) consecutive codewords, a channel
  beyond pass 1's reach where later passes could still correct some. No run was made there.
- After a codeword-run loss the block keeps no memory of the false framing, so a constant field can
  lead it to the same false framing again; the runs above relocked on the first attempt after it.
- Mutant 93 of the release draw (``state <= HUNT`` with bit 0 inverted, giving ``IDLE``) survives.
  ``IDLE`` hunts as ``HUNT`` does while the node test's pass holds, and that pass holds from the
  hunt's start to the next restart, so no input tells them apart (reasoning, not a proof).
