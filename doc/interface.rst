Muscari-FEC interface specification
===================================

This is what is seen at the ports and registers of ``muscari_fec``. It is written to verify from.
Decoding itself is specified in the Muscari-FEC specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 130 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, low active, at least 4 ``clk`` cycles
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, low active, at least 4 ``pclk`` cycles
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - a symbol is offered
   * - ``sym_ready``
     - out
     - 1
     - ``clk``
     - the block takes the offered symbol at this edge
   * - ``sym_i``, ``sym_q``
     - in
     - 3 each
     - ``clk``
     - soft values, 0 = confident 0, 7 = confident 1
   * - ``ts_data``
     - out
     - 8
     - ``clk``
     - transport-stream byte
   * - ``ts_valid``
     - out
     - 1
     - ``clk``
     - one-cycle strobe per byte
   * - ``ts_start``
     - out
     - 1
     - ``clk``
     - with the first byte of a packet
   * - ``ts_error``
     - out
     - 1
     - ``clk``
     - on every byte of a packet whose codeword was uncorrectable
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_strb``
     - in
     - 4
     - ``pclk``
     - byte strobes of a write
   * - ``apb_prot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - transfer completes
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - unmapped address, or a write to a read-only register
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, high level
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers and forces clock gates on, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     -
     - chains 0 to 15 on ``clk``, 16 on ``pclk``
   * - ``scan_out``
     - out
     - 17
     -
     - chain outputs, low in functional mode

Every output leaves a flop. Inputs are timed from the mean clock arrival at the registers, with 3.1 ns
for the symbol port, 3.5 ns for the transport stream and 9 ns for APB.

Symbol input
------------

A symbol transfers on a rising ``clk`` edge where ``sym_valid`` and ``sym_ready`` are both high.
``sym_ready`` is registered. It is low while the core is in reset, after a core reset until the
configuration has reached the core, and whenever the depuncture buffer could not take another symbol.
At rate 1/2 the block takes a symbol every clock without a gap. At a higher rate it takes ``P / (2n)``
symbols per step on average (for example 4 symbols per 7 steps at rate 7/8), one step a clock at most.
A reset or a decoding write discards the symbols held in the depuncture buffer. A change of
hypothesis keeps them, and the new hypothesis starts with the first symbol that gave no bit to the
old one's last step. The puncture phase of a fixed hypothesis counts from the first symbol taken after
the last core reset or decoding write.

Transport-stream output
-----------------------

Bytes leave one a byte period at most, each with a one-cycle ``ts_valid``. Packets are 188 bytes
(DVB-S) or 130 bytes (DSS) with ``ts_start`` on the first byte and no gaps in the sequence of packets
while lock holds. ``ts_error`` is high on all bytes of a packet whose codeword was uncorrectable in the
last active pass. ``ts_valid`` stays low from a restart until the first codeword whose every byte
entered pass 1's deinterleaver after the step that declared lock leaves the last active pass. A loss
of lock, a decoding write or a reset ends the stream at a packet boundary or cuts the packet in
flight; a cut packet never has a byte leave with ``ts_error`` low after its last good byte, since the
stream simply stops. The cut may fall after any byte of the packet in flight, its first included.

APB
---

The slave has zero wait states: ``apb_ready`` is high in the access phase of every transfer whose setup
phase it has seen. Read data is taken in the setup phase and held through the access phase. The
section Resets gives the first transfers after ``presetn``.

- A read of an unmapped address returns 0 with ``apb_slverr`` high. A write to an unmapped or read-only
  address changes nothing and has ``apb_slverr`` high.
- ``apb_strb`` selects the bytes that a write changes. A write with no strobe set changes no field,
  but a write to CONFIG or HYPOTHESIS still restarts the core.
- ``apb_prot`` is ignored. An address with bit 1 or 0 set is unmapped.
- A read of COUNTER_CLEAR returns 0 without an error.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ID
     - RO
     - 0x4D460300 plus ``NUM_PASSES`` (0x4D460303 at three passes)
   * - 0x004
     - CONFIG
     - RW, restarts
     - decoding configuration
   * - 0x008
     - HYPOTHESIS
     - RW, restarts
     - fixed hypothesis
   * - 0x00C
     - THRESHOLDS
     - RW
     - lock, loss and dwell counts
   * - 0x010
     - NODE_THRESHOLD
     - RW
     - node test threshold
   * - 0x014
     - IRQ_ENABLE
     - RW
     - interrupt enables
   * - 0x018
     - IRQ_STATUS
     - RW1C
     - interrupt causes
   * - 0x01C
     - STATUS
     - RO
     - lock and hypothesis
   * - 0x020
     - COUNTER_CLEAR
     - WO
     - clears every counter
   * - 0x024
     - CHANNEL_BIT_ERRORS
     - RO
     - pass-1 channel bit errors
   * - 0x040 + 0x10 (k - 1)
     - PASSk_CODEWORDS
     - RO
     - codewords decoded by pass k
   * - 0x044 + 0x10 (k - 1)
     - PASSk_CORRECTED
     - RO
     - codewords accepted with at least one byte changed
   * - 0x048 + 0x10 (k - 1)
     - PASSk_UNCORRECTABLE
     - RO
     - codewords not accepted
   * - 0x04C + 0x10 (k - 1)
     - PASSk_CORRECTED_BYTES
     - RO
     - bytes changed by accepted decodes

The pass registers exist for k = 1 to ``NUM_PASSES``. Addresses of passes above ``NUM_PASSES`` are
unmapped. Fields not listed below read 0 and ignore writes.

.. list-table:: CONFIG (0x004)
   :header-rows: 1

   * - bits
     - field
     - reset
     - description
   * - 0
     - standard
     - 0
     - 0 DVB-S, 1 DSS
   * - 1
     - descramble
     - 1
     - DVB-S energy dispersal removed
   * - 3:2
     - passes
     - ``NUM_PASSES``
     - active passes; 0 reads back as 1 and a value above ``NUM_PASSES`` as ``NUM_PASSES``
   * - 13:8
     - rate_mask
     - 0x3F
     - bit n enables rate code n in the search. With no rate of the standard enabled the search takes
       its first code (DVB-S 1/2, DSS 6/7)
   * - 23:16
     - dss_sync
     - 0x1D
     - DSS sync byte

.. list-table:: HYPOTHESIS (0x008)
   :header-rows: 1

   * - bits
     - field
     - reset
     - description
   * - 0
     - fixed
     - 0
     - use the fields below and do not search
   * - 6:4
     - rate
     - 0
     - rate code (0 to 5); 6 and 7 act as 0
   * - 10:8
     - phase
     - 0
     - puncture phase; a phase of P or more acts as 0
   * - 14:12
     - mapping
     - 0
     - symbol mapping

.. list-table:: THRESHOLDS (0x00C)
   :header-rows: 1

   * - bits
     - field
     - reset
     - description
   * - 3:0
     - lock_count
     - 2
     - good superframes to lock; 0 acts and reads as 1
   * - 7:4
     - loss_count
     - 3
     - bad superframes to lose lock; 0 acts and reads as 1. Six superframes of uncorrectable pass 1
       codewords also lose it
   * - 15:8
     - hunt_dwell
     - 64
     - units of 1024 steps before a hypothesis is dropped; 0 acts as 1. A value below the dwell
       already run ends it at the next whole 1024 steps of the dwell

.. list-table:: NODE_THRESHOLD (0x010), IRQ_ENABLE (0x014), IRQ_STATUS (0x018)
   :header-rows: 1

   * - register
     - bits
     - reset
     - description
   * - NODE_THRESHOLD
     - 15:0
     - 560
     - node test bound ``N``: at rate code r a hypothesis is rejected once the excess of pass 1's
       state-0 metric growth over the hard-decision cost exceeds ``floor(K_r * (N - 512) / 4)``, with
       ``K_r`` = 30, 25, 27, 24, 14, 18 for codes 0 to 5 (the Muscari-FEC specification, section Node
       sync and lock); 480 and below reject every hypothesis
   * - IRQ_ENABLE, IRQ_STATUS
     - 0
     - 0
     - lock changed
   * - IRQ_ENABLE, IRQ_STATUS
     - 1
     - 0
     - an uncorrectable codeword in the last active pass

.. list-table:: STATUS (0x01C)
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - locked
     - node sync holds lock
   * - 1
     - pending
     - a written configuration has not yet been acknowledged by the core
   * - 6:4
     - rate
     - rate code of the current hypothesis
   * - 10:8
     - phase
     - puncture phase
   * - 14:12
     - mapping
     - symbol mapping (after a 180 degree correction)
   * - 18:16
     - superframe
     - locked superframe phase, 0 while not locked

Configuration and restarts
--------------------------

Every write to CONFIG or HYPOTHESIS sends the whole configuration to the core and restarts the core
pipeline and the search, keeping the configuration. In the same cycle STATUS bits 0 and 4 to 18 go to
0, and they stay 0 until a status snapshot taken after that restart arrives. THRESHOLDS,
NODE_THRESHOLD and IRQ_ENABLE take effect without a restart. A configuration in flight is not
interrupted: a second write while the first is crossing is sent once the first is acknowledged, and the
core runs the last one written. STATUS bit 1 is high from a write to CONFIG, HYPOTHESIS, THRESHOLDS
or NODE_THRESHOLD, or a counter clear, until the core has acknowledged it.

Counters and interrupts
-----------------------

The counters are 32 bits wide and wrap. They count in the core domain and reach the registers as
snapshots, a new one every few ``pclk`` cycles, so a read returns a value at most one snapshot old. A
codeword is counted when its decode ends, at most 1168 clocks after its last byte. A restart drops a
decode still running, uncounted. A core reset and a write of 1 to COUNTER_CLEAR bit 0 clear the
counters. When an increment and a clear meet in one cycle the clear wins, and the increment is lost.
After a clear the counter registers keep their last values until a snapshot taken after the clear
arrives, a few ``pclk`` cycles later. Two snapshots read back to back never show a counter going down,
except across a clear or a core reset.

- IRQ_STATUS bit 0 sets when the locked bit of a snapshot differs from the one of the snapshot before.
  The first snapshot after an APB reset is compared with nothing and sets no bit.
- IRQ_STATUS bit 1 sets when the uncorrectable count of the last active pass differs from the one of
  the snapshot before.
- ``irq`` is high while any IRQ_STATUS bit is set with its enable.
- A write of 1 clears an IRQ_STATUS bit. When a set and a clear meet in one cycle the set wins.

Resets
------

A reset pin acts at once when it falls and is released inside the block on the second rising edge of
its own clock after it rises. ``rst_n`` must stay low for at least 4 ``clk`` cycles and ``presetn``
for at least 4 ``pclk`` cycles. Either may fall in any cycle of a transfer between the clocks, alone
or together with the other, and once the reset and the transfers that follow it have ended the core
runs on the register values.

In the table, edge n is the n-th rising ``pclk`` edge after the pin rises, or after the later of the
two pins when both were low. In the both column, ``apb_ready`` and the first transfers count from the
rise of ``presetn``. A transfer belongs to the edge that samples its setup phase. Times are counted
from the same rise, and the table holds while no register is written after the reset.

.. list-table:: Ports and registers after a reset
   :header-rows: 1
   :widths: 16 28 28 28

   * - item
     - ``rst_n`` alone
     - ``presetn`` alone
     - both
   * - CONFIG, HYPOTHESIS, THRESHOLDS, NODE_THRESHOLD, IRQ_ENABLE
     - unchanged
     - reset values from the fall of ``presetn``
     - reset values
   * - the core's configuration
     - reset values from the fall of ``rst_n``, with the pipeline, the search and the counters
       cleared. The register values arrive, with a restart, within 240 ns.
     - kept, or changed by a write in flight (last row), until the reset values arrive with a
       restart, within 200 ns
     - the reset values arrive, with a restart, within 200 ns
   * - ``sym_ready``
     - low from the fall of ``rst_n`` until the register values have arrived
     - as in normal operation
     - low until the reset values have arrived
   * - ``ts_valid``, ``ts_start``, ``ts_error``, ``ts_data``
     - 0 from the fall of ``rst_n``, then as after a restart
     - the stream ends at the restart as at a decoding write
     - 0, then as after a restart
   * - STATUS bits 0 and 4 to 18, CHANNEL_BIT_ERRORS, PASSk_*
     - values of snapshots taken before the reset. One more such snapshot can arrive until edge 3. A
       snapshot taken after the reset arrives between edges 12 and 24, with bit 0 and every
       counter 0.
     - 0 from the fall of ``presetn``. A snapshot taken after the restart arrives between edges 14
       and 21. Its counters are the core's totals, which an APB reset does not clear.
     - 0, until a snapshot taken after the restart arrives between edges 12 and 28, with bit 0 and
       every counter 0
   * - STATUS bit 1
     - either value until edge 17, and 0 from edge 18
     - 1 from the fall of ``presetn`` until the core has acknowledged the reset values, and 0 from
       edge 17
     - 1 until the core has acknowledged the reset values, and 0 from edge 24
   * - IRQ_STATUS, ``irq``
     - unchanged until the first snapshot taken after the reset. That snapshot is compared with the
       last one accepted before it, so bit 0 sets if STATUS showed lock and bit 1 if
       PASSk_UNCORRECTABLE of the last active pass was not 0.
     - 0 and low from the fall of ``presetn``
     - as after ``presetn`` alone
   * - ``apb_ready`` and the first transfers
     - unchanged
     - ``apb_ready`` is low from the fall of ``presetn`` through edge 3. A setup phase at edge 3 or
       later is seen, and its access phase completes at the next edge without a wait state. An access
       phase present at edge 3 whose setup phase came earlier gets ``apb_ready`` low at edge 3 and
       completes at edge 4 with the address and data it presents there. Reads return the reset
       values, and STATUS reads 0x00000002.
     - as after ``presetn`` alone
   * - a write whose transfer to the core is in flight
     - sent again: the core ends on the register values, this write included. A counter clear is not
       repeated, because the reset has cleared the counters.
     - lost from the registers. The core may have applied it, counter clear included, before it saw
       the reset, and it then restarts on the reset values. A write whose access phase completed less
       than one cycle before ``presetn`` fell never reaches the core, and one that completed 3 cycles
       or more before has reached it if no other write came in the 8 cycles before it.
     - lost, and the core runs on the reset values
