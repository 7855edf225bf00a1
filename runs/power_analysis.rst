Power opportunities at the workload
===================================

Release 1.0 spends 155.0 mW in the sign-off power check, of which 73.6 mW are flops, 31 mW the clock
tree and 30.5 mW the SRAMs. Most of the flop power is clock pin power, which a flop pays whether or
not it loads. A flop clocked every cycle costs about 5.6 uW and a gated one about 0.6 uW, so gating a
group saves about 5.0 uW a flop for the share of cycles in which its gate stays closed.

We measured how often each group loads in the workload run of the top bench (``+test=workload``,
101,772 clk cycles, 97,218 steps and 12,153 byte steps a pass). The probe ``tb/power/power_probe.sv``
is a second top beside the bench that counts, for each group, the cycles in which its value changes,
and for each candidate enable and SRAM port the cycles in which it is high. ``make power-probe`` runs
it in the simulator and prints one ``PROBE`` line for each.

Pass 2 stands for the three passes unless a row says otherwise.

Load shares
-----------

The workload decodes without byte errors, so every codeword arrives with zero syndromes and the
Reed-Solomon decoder goes from START straight to FINISH. It is busy in 54 cycles of pass 2 (0.05%)
and none of its datapath groups changes more than twice in the whole run.

.. list-table::
   :header-rows: 1

   * - group (flops, all passes)
     - loads (pass 2)
     - share of cycles
     - load condition
   * - ``u_rs.u_decoder``, all registers (1815)
     - 1 to 28
     - 0.0003
     - load, busy, done, restart (0.0016 in pass 1)
   * - ``u_rs.u_syndrome.syndromes`` (384)
     - 7784
     - 0.077
     - accumulate (0.103 pass 1, 0.050 pass 3)
   * - ``u_rs.u_erasures`` (324)
     - 7784
     - 0.077
     - accumulate
   * - ``u_counters.pass_counts`` (384, all passes)
     - 81
     - 0.0008
     - a result of the pass, or clear
   * - ``u_counters.bit_error_count`` (32)
     - 5700
     - 0.056
     - a bit error, or clear
   * - ``u_deint.pointer`` and ``filled`` (330)
     - 11142
     - 0.110
     - write_due, restart
   * - ``u_rs.record_start`` (108)
     - 40
     - 0.0004
     - opening
   * - ``u_rs`` byte step registers (210)
     - 12154
     - 0.119
     - byte_step, restart
   * - ``u_rs.fetched_word`` (48)
     - 4168
     - 0.058
     - fetch_returning
   * - ``u_viterbi.pending`` (285)
     - 75113
     - 0.738
     - step
   * - delay segment ``pack`` (576)
     - 97219
     - 0.955
     - step

The SRAM wrappers load ``rdata`` only on the cycle flagged by their own ``read_issued`` or
``read_waiting`` flop, yet the register sits on the free clock.

.. list-table::
   :header-rows: 1

   * - SRAM (rdata flops, all)
     - enabled
     - read
     - unused reads
   * - survivor banks, ``u_bank_a`` and ``u_bank_b`` (384)
     - 0.653, 0.580
     - 0.176, 0.102
     - none, every read feeds the traceback
   * - delay segments (512)
     - 0.239
     - 0.090
     - 0.0050 of cycles, while the segment fills
   * - deinterleavers (96)
     - 0.219
     - 0.110
     - 0.0110 of cycles, reads of a branch not yet filled
   * - feedback (54)
     - 0.219
     - 0.110
     - none found
   * - codeword buffers (48)
     - 0.177
     - 0.058
     - none, fetches start once the buffer is full

Unused reads are rare. A read takes about half of an access's energy, so suppressing them would
save about 0.22 mW in the delay segments and 0.04 mW in the deinterleavers.

Ranking
-------

The estimate is flops x 5.0 uW x the share of cycles in which the gate is closed. The tree column
adds a leaf buffer (12.7 uW) for every eight flops under the gate at the same share, which the clock
tree builder gains only if it places those leaves behind the gate.

.. list-table::
   :header-rows: 1

   * - line
     - group
     - gate enable
     - flops
     - estimate (mW)
     - tree (mW)
   * - P1
     - whole Reed-Solomon decoder, one gate a pass
     - load, busy, done or restart
     - 1815
     - 9.07
     - 2.88
   * - P2
     - ``rdata`` of every SRAM wrapper
     - the wrapper's read flag
     - 1094
     - 4.84
     - 1.54
   * - P3
     - syndromes and erasure list, one gate a pass
     - accumulate or restart
     - 708
     - 3.24
     - 1.03
   * - P4
     - ``pass_counts`` (one gate a pass) and ``bit_error_count``
     - a valid result or clear, a bit error or clear
     - 416
     - 2.07
     - 0.66
   * - P5
     - deinterleaver pointers and fill flags
     - write_due or restart
     - 330
     - 1.47
     - 0.47
   * - P6
     - ``u_rs`` byte step registers
     - byte_step or restart
     - 210
     - 0.92
     - 0.29
   * - P7
     - ``u_rs.record_start``
     - opening
     - 108
     - 0.54
     - 0.17
   * - P8
     - unused delay segment and deinterleaver reads
     - read only once the segment or branch is filled
     - (SRAM)
     - 0.26
     -

P1 to P4 add up to 19.2 mW, above the 15.5 mW that the goal needs. P2 was later taken without the
codeword buffers (48 flops, 0.23 mW), whose wrapper strip no longer fit at global placement, so P1
to P5 were done for an estimate of 20.5 mW. The record of the changes and the layout's figures is
``runs/power_rtl.rst``.

The Viterbi metrics, segments, ``pending`` and the delay packs load in 74% to 96% of the cycles and
are left as they are.

The shares hold for this workload only. A channel with byte errors keeps the decoder busy for a few
hundred cycles a codeword and lowers the P1 saving accordingly.

Clock tree and wire, release 1.1
--------------------------------

After the gates of P1 to P5, release 1.1 draws 123.8 mW, of which 23.2 mW are the clock tree and its
gates. Of the tree builder's buffers, 1,817 leaves are ``sg13g2_buf_8`` and 180 are ``sg13g2_buf_16``
(20.2 mW with their nets), the clock gates' own buffers and their clones 2.7 mW, and the SRAM taps and
relays 1.1 mW on 23.6 mm of routed tap and relay wire. The logic of the design review's F1, F3 and F4
switches 0.75 mW on its nets (``runs/logic_regions.rst`` counts the units).

.. list-table::
   :header-rows: 1

   * - line
     - opportunity
     - estimate (mW)
   * - T1
     - leaves sized by their sinks instead of ``sg13g2_buf_8`` throughout; a free choice of the
       builder saved 5.6 mW on release 1.0 (``runs/tree_buffers.rst``)
     - 4 to 5
   * - T2
     - SRAM taps on tree nets near their macros, about half the relay wire
     - 0.4
   * - W1
     - the F1, F3 and F4 logic placed near its macros, a third of its net switching
     - 0.25

T1 and T2 were done in release 1.1.1 (``runs/clock_tree_power.rst``). W1 was tried and left off
(``runs/logic_regions.rst``).
