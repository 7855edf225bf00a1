Muscari-FEC specification
=========================

Muscari-FEC is the forward error correction block of a DVB-S/DSS set-top demodulator. It takes soft
QPSK symbols from the demodulator, decodes them in up to three passes of Viterbi decoding, Forney
deinterleaving and Reed-Solomon decoding, and drives an 8-bit transport stream into the
demultiplexer. Bytes of codewords that a pass corrected are fed back, reinterleaved and re-encoded, and
pin the trellis of the next pass. Every pass decodes one bit per clock at 130 MHz, so the block
sustains 130 Mbit/s against the 78.75 Mbit/s of 45 Msym/s at rate 7/8.

The block is one flat level, ``muscari_fec``, in IHP SG13G2 with the kit's single-port SRAMs. The
number of passes is the parameter ``NUM_PASSES`` (2 or 3). This document fixes everything that makes
the RTL and the reference model (``model/``) agree bit for bit. Ports and registers are in the
Muscari-FEC interface specification, and the review of this plan is in the Muscari-FEC design
review.

Data flow
---------

We work in trellis steps. A step is one decoded bit and a byte period is eight steps. The depuncture
unit produces at most one step per clock, and every later unit moves in lockstep with it on the
one-cycle strobe ``step``. Each unit therefore has a latency that is fixed in steps. Units that compute
in clocks (traceback, Reed-Solomon) finish within their step budget at one step per clock, and because
steps are never faster than clocks, a budget met in clocks is met in steps.

Latencies are counted from the step at which a unit consumes a sample to the step at which the next
unit consumes the result. A plain register between two step-enabled units counts one step.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - instances at 3 passes
   * - depuncture, node sync, lock
     - ``fec_sync``
     - 1
   * - pass (Viterbi, deinterleaver, Reed-Solomon)
     - ``fec_pass`` with ``fec_viterbi``, ``fec_deint``, ``fec_rs``
     - 3
   * - feedback from pass k to k+1
     - ``fec_feedback``
     - 2
   * - soft-symbol delay line
     - ``fec_delay``
     - 2
   * - transport-stream output
     - ``fec_output``
     - 1
   * - registers, crossings, counters
     - ``fec_regs``, ``fec_config_cdc``, ``fec_status_cdc``, ``fec_counters``
     - 1

Soft values and symbol mapping
------------------------------

A soft value is an unsigned 3-bit number. Zero is the most confident code bit 0 and seven the most
confident code bit 1, so negation is the bitwise complement.

A mapping ``m`` has three bits: ``m[2]`` is spectral inversion and ``m[1:0]`` the rotation ``r``. For
a received pair (i, q), inversion first swaps the two values. The rotation then gives the code-bit pair
(a, b):

.. list-table::
   :header-rows: 1

   * - r
     - a
     - b
   * - 0
     - i
     - q
   * - 1
     - q
     - ~i
   * - 2
     - ~i
     - ~q
   * - 3
     - ~q
     - i

The 180 degree rotation is a mapping of its own (both values negated). A decision is never inverted
to undo it, so pass 1, the delay lines and every pin share one polarity.

Puncturing
----------

The encoder has constraint length 7 with generators 171 (X) and 133 (Y), octal. Each information bit
gives X then Y. Punctured bits are not sent, and the remaining stream is sent two bits a symbol,
first on a, then on b.

.. list-table:: Puncture patterns
   :header-rows: 1

   * - code
     - rate
     - X
     - Y
     - bits sent per period (P)
     - order sent
   * - 0
     - 1/2
     - 1
     - 1
     - 2
     - X1 Y1
   * - 1
     - 2/3
     - 10
     - 11
     - 3
     - X1 Y1 Y2
   * - 2
     - 3/4
     - 101
     - 110
     - 4
     - X1 Y1 Y2 X3
   * - 3
     - 5/6
     - 10101
     - 11010
     - 6
     - X1 Y1 Y2 X3 Y4 X5
   * - 4
     - 7/8
     - 1000101
     - 1111010
     - 8
     - X1 Y1 Y2 Y3 Y4 X5 Y6 X7
   * - 5
     - 6/7 (DSS)
     - 100101
     - 111010
     - 7
     - X1 Y1 Y2 Y3 X4 Y5 X6

The puncture phase ``p`` (0 to P-1) says which sent bit of the period the first received code bit
is, counted from the first symbol accepted after a configuration restart (a core reset or a decoding
write). The count goes on across changes of hypothesis, so a move to the 180 degree partner keeps the
alignment it has just found, and each hypothesis of the search is tried against the same reference.
A configuration restart empties the depuncture buffer, and a change of hypothesis keeps it, as
Node sync and lock says. When the first received bit is a Y whose X is sent, that step is dropped. A
Y whose X is punctured begins its step. Depuncture gives each step a soft value for X and Y and an
erase flag for each. An erased bit contributes nothing to a branch metric.

The delay lines carry only the two soft values of a step (6 bits). Each pass regenerates its own erase
flags from a puncture position counter that runs ``(k-1) * D`` steps behind the one of pass 1.

Node sync and lock
------------------

A hypothesis is a code rate, a puncture phase and a mapping. The search takes the rates enabled by the
rate mask in the order of their codes (DVB-S codes 0 to 4, DSS codes 5, 0 and 1), then each phase from
0, then mappings 0, 1, 4 and 5. The 180 degree partners ``m ^ 2`` are reached only through inverted sync
bytes, because the code is transparent and a negated stream decodes to complemented bits. After the
last hypothesis the search starts again. Every change of hypothesis restarts the pipeline but not the
search itself, and it keeps the symbols that the old hypothesis has not used.

Node test
   After a restart we wait 64 steps. From step 64 on the test keeps the excess of the hypothesis: the
   growth of pass 1's state-0 path metric since step 63, less the hard-decision cost of the same
   steps. A received soft value ``v`` costs ``min(v, 7 - v)`` and an erased bit costs nothing. Metric
   changes are 10-bit modulo differences read as signed. At rate code ``r`` the limit is
   ``floor(K_r * (NODE_THRESHOLD - 512) / 4)``. The first step whose excess lies above the limit
   rejects the hypothesis at once, and a hypothesis whose excess stays at or below it up to step
   ``63 + L_r`` passes. The metric after step ``n`` reaches the test with the strobe of step ``n + 2``,
   so a decision on step ``n`` is taken with that strobe, and a pass with the strobe of step
   ``65 + L_r``.

   Every path pays at least the hard-decision cost, so the excess is what the code constraint adds on
   top of the noise. It stays small for the right hypothesis at every Es/N0 and grows steadily for a
   wrong one. The plain metric growth falls for both as the signal gets cleaner, and over 256 steps it
   could not separate the punctured rates with any threshold. A longer window at the higher rates
   makes up for their fewer received bits a step.

   We measured each rate from the Es/N0 at which the model's pass 1 reaches a bit error rate of
   2e-4 (quasi-error-free after the Reed-Solomon decoder), rounded down to 0.5 dB, up to 4 dB above it.
   The right hypothesis is the stream's own rate, phase and mapping or its 180 degree partner. Wrong
   hypotheses are every other phase, mapping and rate, on streams of every rate in their own range.
   Figures are from ``python3 -m model.cases`` (``tests/cases/figures.txt``), with the largest excess
   within each window, at the reset value 560.

   .. list-table:: Node test by rate
      :header-rows: 1

      * - code
        - rate
        - Es/N0 (dB)
        - window ``L_r`` (steps)
        - ``K_r``
        - limit at 560
        - right, largest
        - wrong, smallest
      * - 0
        - 1/2
        - 3.0 to 7.0
        - 512
        - 30
        - 360
        - 273
        - 502
      * - 1
        - 2/3
        - 4.5 to 8.5
        - 1024
        - 25
        - 300
        - 214
        - 390
      * - 2
        - 3/4
        - 5.5 to 9.5
        - 2048
        - 27
        - 324
        - 209
        - 423
      * - 3
        - 5/6
        - 6.5 to 10.5
        - 4096
        - 24
        - 288
        - 182
        - 391
      * - 4
        - 7/8
        - 7.5 to 11.5
        - 4096
        - 14
        - 168
        - 98
        - 221
      * - 5
        - 6/7 (DSS)
        - 7.0 to 11.0
        - 4096
        - 18
        - 216
        - 134
        - 290

   At 5/6 and 6/7 the mapping ``m ^ 5`` at the right phase, and its 180 degree partner, fit the
   punctured code exactly as well as the right mapping, so no node test can tell them apart. Such a
   hypothesis passes, the hunt finds no sync byte in what it decodes, and the dwell drops it. The search
   meets it before the right mapping when the stream's mapping is 4 or 5 (or 6 or 7), at the cost of
   one dwell.

   Right hypotheses are 1060 samples a rate (1000 at the lowest Es/N0), wrong ones 2820 (1/2) to
   11460 (7/8). The margins to the limit are 87 and 142 at 1/2, 86 and 90 at 2/3, 115 and 99 at 3/4,
   106 and 103 at 5/6, 70 and 53 at 7/8 and 82 and 74 at 6/7, below the limit for the right and above
   it for the wrong. The wrong excess closest to the limit always comes from a rate 1/2 stream at
   3 dB, whose soft values are the least confident.

   Below 512 the limit is negative, and from 480 down every hypothesis is rejected with the first
   step of its window, because the excess never falls below -84 (six steps of the largest branch
   metric, the most by which state 0 can trail the best state). A stream of soft values 1 has no
   excess at all, so 512 passes it and 511 rejects it.

Hunt
   Once pass 1's decisions are valid (320 steps after the restart) and the node test has passed, an
   8-bit shift register of them is compared with the sync patterns: 0x47 and 0xB8 for DVB-S, the
   programmed byte ``SB`` and its complement for DSS. Bits are MSB first. A match takes that byte as
   channel byte 0 of a candidate alignment. Candidates are taken from the step after the node test's
   decision, or from the first step when the test is skipped.

Verify
   A superframe is 1632 bytes in DVB-S (eight packets of 204) and 876 bytes in DSS (six codewords of
   146). In DVB-S the candidate phases are ``phi = 0..7``, the sync position that is the group start
   (0xB8 there, 0x47 at the other seven). In DSS, codeword ``n`` has its sync byte at channel offset
   ``554 n mod 876`` (0, 554, 232, 786, 464, 142), because 146 mod 12 = 2 moves the sync byte two
   branches a codeword, and phase ``phi`` says the candidate is the sync of codeword ``phi``. Each phase
   is taken with normal and with inverted polarity. Every pair starts alive at the superframe start and
   dies at the first predicted position whose byte does not match. If all die, the hunt resumes after
   that byte. A superframe that ends with exactly one pair alive is good. One that ends with two or
   more alive ends the candidate, because the sync bytes alone cannot tell those framings apart, and
   the hunt resumes after the candidate's byte of the next superframe. ``LOCK_COUNT`` consecutive good superframes with the same
   pair declare lock, or, for inverted polarity, move to mapping ``m ^ 2``, restart and hunt again.

Locked
   In every superframe the hits of a set of normal-polarity framings are counted. In DVB-S these are
   the eight group phases of the locked alignment. In DSS they are the locked framing and the ten
   framings shifted from it by one to five codewords either way, framing ``j`` (-5 to 5) predicting
   ``554 (n + j) mod 876`` from the locked superframe start for n = 0 to 5. These are all the framings
   that share a sync position with the locked one, whether or not the candidate was one of their sync
   bytes. The superframe is bad if the locked framing hits fewer than half of its sync positions, or
   another hits more. After ``LOSS_COUNT`` consecutive bad superframes the lock is dropped and the next
   hypothesis taken.

   A payload byte that equals the sync byte in every packet gives a framing whose sync positions all
   hit, so no count of sync bytes can reject it. Its codewords fail, and 48 consecutive uncorrectable
   codewords of pass 1 in DVB-S, or 36 in DSS (six superframes), drop the lock in the same way. A
   codeword is seen with the step at which its first byte leaves pass 1's Reed-Solomon stage, and the
   run counts only codewords decoded under this lock. Pass 1 alone sets the run, so later passes that
   correct its codewords do not hold a false lock, and six superframes keep a pass 1 that fails on
   half its codewords (the pinning case) far from a loss.

Dwell
   A hypothesis that has not locked within ``HUNT_DWELL * 1024`` steps after the step that passed its
   node test is dropped with the strobe of the last of them. The dwell counter starts again at every
   restart, and the restart after a move to ``m ^ 2`` skips the node test, so its dwell counts from the
   first step. A lock or a move to ``m ^ 2`` on that last step loses to the dwell, and neither shows
   in STATUS.

Restarts
   Every restart of the search (a rejection, a dwell time-out, a move to ``m ^ 2``, a loss of lock) is
   raised by the strobe of one step, and that step is the last of the old hypothesis. The new one
   starts with the first symbol that gave no bit to that step or to an earlier one, and the rest of a
   symbol whose first bit the last step took is dropped. Its puncture phase counts from the first
   symbol after the configuration, so its first received bit is sent bit ``(p + 2s) mod P`` when ``s``
   symbols came before it. The depuncture buffer therefore holds received values rather than code bits,
   and the mapping is applied as bits leave it. When the request arrives the depuncturer may already
   have taken the next step, and its bits go back to the buffer. A configuration restart empties the
   buffer and starts the count again. Nothing in the rule depends on when symbols arrive, so the model
   and the RTL restart on the same symbol.

Scoring whole superframes matters. In DSS the sync pattern shifted by 554 bytes still matches five of
six sync bytes (only offset 696 misses), and in DVB-S a group phase one packet off matches six of
eight. A count of consecutive hits or misses would lock to such a phase and keep it. A DSS candidate
on a payload byte at offset 322 or 696 gives such a shifted framing, which the locked score then
meets with the stream's own framing, six hits against five. With a fixed
hypothesis the search, the node test and the dwell are off, and hunt, verify and lock work as above.
A loss of lock then restarts on the same hypothesis, keeping a move to ``m ^ 2``.

Acquisition takes the node tests of the hypotheses ahead of the right one, the hunt for a sync byte,
``LOCK_COUNT`` good superframes, and the same again after a move to ``m ^ 2``. At 5/6 and 6/7 an
equivalent mapping ahead of the right one adds a dwell. The table gives the model's search with the
reset thresholds (``LOCK_COUNT`` 2, ``HUNT_DWELL`` 64, ``NODE_THRESHOLD`` 560) and every rate of the
standard enabled, from a random channel byte of a superframe with a random phase and mapping, over six
streams a row (``acquisition_figures`` of ``model/cases.py``). Times are in steps from the first
symbol to the lock, and in milliseconds at 27.5 Msym/s (DVB-S) or 20 Msym/s (DSS).

.. list-table:: Acquisition time
   :header-rows: 1

   * - rate
     - Es/N0 (dB)
     - node window (steps)
     - mean (steps)
     - largest (steps)
     - mean, largest (ms)
   * - 1/2
     - 3.0
     - 512
     - 74206
     - 103088
     - 2.7, 3.7
   * - 1/2
     - 7.0
     - 512
     - 83752
     - 93856
     - 3.0, 3.4
   * - 2/3
     - 4.5
     - 1024
     - 64800
     - 88342
     - 1.8, 2.4
   * - 2/3
     - 8.5
     - 1024
     - 68392
     - 104645
     - 1.9, 2.9
   * - 3/4
     - 5.5
     - 2048
     - 86779 (five streams)
     - 125927
     - 2.1, 3.1
   * - 3/4
     - 9.5
     - 2048
     - 79968
     - 127976
     - 1.9, 3.1
   * - 5/6
     - 6.5
     - 4096
     - 132368
     - 186957
     - 2.9, 4.1
   * - 5/6
     - 10.5
     - 4096
     - 148724
     - 199640
     - 3.2, 4.4
   * - 7/8
     - 7.5
     - 4096
     - 159245
     - 192140
     - 3.3, 4.0
   * - 7/8
     - 11.5
     - 4096
     - 151735
     - 193744
     - 3.2, 4.0
   * - 6/7 (DSS)
     - 7.0
     - 4096
     - 92359
     - 156182
     - 2.7, 4.6
   * - 6/7 (DSS)
     - 11.0
     - 4096
     - 140578
     - 307386
     - 4.1, 9.0

Six streams give a rough mean only. Most of the time goes to the hunt, because a sync byte matches at
some bit offset about every 16 bytes of random data and each false candidate holds the hunt until its
pairs die. The largest DSS search ran two dwells: the hunt on the 180 degree partner ran out of time
among false candidates, and the equivalent mapping dwelled next. At 3/4 and 5.5 dB one of the six
streams did not lock within its 40000 bytes for the same reason, since the search went round every
hypothesis once more before it came back to the right one.

Framing follows from the locked alignment. The commutator branch of channel byte ``x`` (counted from
the superframe start) is ``x mod 12`` in both standards. After the deinterleaver, bytes are in
interleaver-input order ``y = x - 2244`` and a codeword starts at ``y mod 204 = 0`` (DVB-S) or at
``y mod 876`` in 0, 146, 292, 438, 584 and 730 (DSS). The same framing holds for pass k ``(k-1) * D``
steps later.

Viterbi decoder
---------------

The state is the last six input bits, newest in bit 5. New state ``s'`` has predecessors
``{s'[4:0], 0}`` and ``{s'[4:0], 1}``, and the butterfly ``j`` takes old states ``2j`` and ``2j+1`` to
new states ``j`` and ``j+32``. The decision bit is 1 when the second predecessor wins, so it is the bit
shifted out of the state. For a transition from state ``p`` with input ``u``:

- X = u ^ p[5] ^ p[4] ^ p[3] ^ p[0]
- Y = u ^ p[4] ^ p[3] ^ p[1] ^ p[0]

The cost of code bit ``c`` with soft value ``v`` is 0 when erased, else ``v`` for c = 0 and ``7 - v``
for c = 1. A branch metric is the sum of two costs (0 to 14) and is registered a step ahead, so it is
not inside the loop.

Path metrics are 10 bits and wrap. The second candidate wins only when the difference of the first
minus the second, read as a signed 10-bit number, is positive, so ties keep the first predecessor. No
normalization sits in the loop.

Pinning override
   When a step carries a pin, every new state whose input bit contradicts it takes the metric of its
   butterfly partner (``s' ^ 32``) plus 32 and the partner's decision. The override is a mux behind the
   select within the butterfly. With branch metrics up to 14 and the penalty of 32, the spread of the
   metrics is at most 6 x (14 + 32) = 276, inside the 512 that a 10-bit modulo compare allows.

Metrics are cleared on every restart.

Survivor memory
   Pure traceback cannot reach one bit per clock, because one 64-bit write per step leaves one read a
   clock. We therefore pack eight steps into each word. An 8-step register exchange keeps, for every
   state, the decision bits of the current 8-step group along its survivor (newest in bit 0). At the
   group's end the 512 bits are written as eight words, word ``w`` holding the segments of states
   ``8w`` to ``8w+7``, one word a step during the next group. Linear word ``n = 8g + w`` goes to bank
   ``n[0]`` at address ``n[8:1]``, so writes alternate between the two 256x64 banks and each bank is
   free every other cycle.

Traceback
   One read gives a segment, which traces back eight steps: the segment's eight bits are the decoded
   bits of eight steps, and its six oldest bits are the state at the end of the previous group. A read
   is captured in the next cycle and the next address is formed from it, so a read takes 2 clocks, or
   3 when the next word lies in the bank being written. The bank depends on the data, so we budget 3
   clocks a read. A block of ``B`` steps with depth ``L`` then needs ``3 (L + B) / 8 <= B`` clocks, so
   ``B >= 0.6 L``. With ``L = 128`` and ``B = 96`` a traceback of 28 reads takes at most 84 of the 96
   clocks. Each traceback starts from state 0 at the end of its convergence window. The decision of
   input step ``n`` is consumed downstream at step ``n + 320``, and about 336 of the 512 stored steps
   are in use.

Deinterleaver and Reed-Solomon decoder
--------------------------------------

The deinterleaver is a Forney deinterleaver of depth 12 with cells of 17 bytes. Branch ``j`` delays by
``(11 - j) x 17`` visits, that is ``(11 - j) x 204`` byte periods. The commutator free-runs at one
branch a byte in both standards, so deinterleaving plus reinterleaving is 2244 byte periods for every
byte. Entries are 9 bits (the byte and its erasure flag), three to a 32-bit word, 1122 entries in 374
words of one 512x32 macro.

The Reed-Solomon code is RS(204,188) for DVB-S and RS(146,130) for DSS, both shortened from
RS(255,239) over GF(256) with the field polynomial x^8 + x^4 + x^3 + x^2 + 1, primitive element 0x02
and generator ``prod (x - alpha^i)``, i = 0 to 15. The first byte of a codeword is the coefficient of
``x^(n-1)``.

- The first decode corrects errors only (Berlekamp-Massey, Chien search, Forney with first root
  ``alpha^0``). It is accepted when the locator has degree at most 8 and as many distinct roots inside
  the codeword's valid positions as its degree.
- If that fails and the codeword carries 1 to 12 erasure flags, a second decode uses them. It is
  accepted when the combined locator has as many roots inside the valid positions as its degree and
  2e + f <= 12, with ``e`` new errors and ``f`` flags.
- Otherwise the codeword is uncorrectable and its bytes leave as received.

Errors-only decoding comes first because erasure flags mark exactly the bytes that pins changed. A
codeword with 11 such bytes and 3 unflagged errors gives 2 x 3 + 11 = 17 for the erasure decode, but
errors-only corrects it. The bound of 12 on the second decode keeps four check symbols: with 16 flags
every pattern decodes, and with 12 flags and 7 unflagged errors about 28% of random syndromes would
give two valid roots. So an erasure decode beyond 2e + f = 12 is never accepted.

Every byte leaves 408 byte periods after it enters, in both standards (204 to fill a DVB-S codeword
and 204 to decode it). The decoder finishes both decodes of a codeword within 1168 clocks, the length
of a DSS codeword, and holds up to three correction results, since in DSS codeword ``n`` leaves in byte
periods 408 to 553 while ``n + 1`` and ``n + 2`` may already be decided.

Feedback and pins
-----------------

Bytes of accepted codewords are pinned, and every sync byte is pinned to its expected value (0xB8 for
packet 0 of a group, 0x47 otherwise, or the programmed DSS byte), never to the decoded one. Sync
bytes are pinned as they leave the pass's Reed-Solomon stage, from the second step after the lock's
strobe. Bytes of uncorrectable codewords stay unpinned and carry the pass's decision. The
reinterleaver (one 512x32 macro, branch ``j`` delayed ``j x 204`` byte periods) puts the 9-bit
entries back into channel order, and the pin serializer hands them to the next Viterbi one bit
a step.

The pins are also shifted into a copy of the encoder state with a known-bit mask. Where all seven bits
are known, the re-encoded code bits are compared with the hard decisions of the next pass's input. The
differences of the path from pass 1 to pass 2 are the pass-1 channel bit errors.

A byte that was not pinned is flagged as an erasure at the next pass when its new decision differs
from the previous pass's. The entry is delayed by 42 byte periods to meet that decision.

Delay budget
------------

The delay ``D`` must equal the round trip of the decisions exactly, because a pin must land on the
step it belongs to. We fix every latency on the way:

.. list-table::
   :header-rows: 1

   * - item
     - steps
   * - Viterbi decision latency
     - 320
   * - byte assembly (MSB to the deinterleaver)
     - 8
   * - deinterleaver, branch j: (11 - j) x 204 + 1 byte periods
     - 8 x ((11 - j) x 204 + 1)
   * - Reed-Solomon, 408 byte periods
     - 3264
   * - reinterleaver, branch j: j x 204 + 1 byte periods
     - 8 x (j x 204 + 1)
   * - pin serializer (byte to its MSB pin)
     - 8
   * - **D**
     - **21568 = 8 x 2696**

The sum does not depend on ``j``. Four 512x64 macros hold 4 x 512 x 64 / 6 = 21845 steps of 6 bits,
so the margin is 277 steps. Thirty-two steps pack into three words without gaps, and the four segments
delay 5376, 5376, 5376 and 5440 steps. The Reed-Solomon decoder must return every decision within 204
byte periods of a codeword's last byte, since D is sized to that.

Output
------

The last active pass drives the output. DVB-S sends the 188 information bytes of each codeword and
DSS the 130. ``ts_valid`` is a one-cycle strobe, at most one a byte period. ``ts_start`` marks the
first byte of a packet and ``ts_error`` is high on every byte of a packet whose codeword was
uncorrectable in the last active pass.

The DVB-S descrambler uses the PRBS 1 + x^14 + x^15 with its register loaded with 100101010000000. It
is reloaded before the first byte after packet 0's sync byte, by a packet counter modulo 8 that starts
at lock, not by the received 0xB8, and it runs through the seven plain sync bytes with its output
disabled. A corrupted group sync byte therefore cannot leave the next seven packets wrongly
descrambled. Every sync byte leaves as 0x47, in uncorrectable codewords too. With the descrambler
disabled, and always in DSS, bytes leave as decoded.

Restart and fill
----------------

A write of a field that changes decoding (standard, rate mask, fixed hypothesis, DSS sync byte, active
passes, descrambler enable) restarts the core pipeline as a core reset does and keeps the
configuration. Thresholds and interrupt enables take effect at once. After every restart the path
metrics are cleared, and each memory tracks how far it has been written since the restart. A read of
a word not yet written gives a neutral value (an erased step, an unpinned byte, no erasure flag, a
segment of zeros). Decoding and counting start with the first codeword whose every byte entered
pass 1's deinterleaver after the step that declared lock, and ``ts_valid`` stays low until that
codeword leaves the last active pass.

A run-time register selects 1 to ``NUM_PASSES`` active passes. The passes above it are clock-gated and
the output is taken from the last active pass. This serves low-latency use and keeps short testbench
runs short.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - ``clk``
     - ``clk``
     - 7.692 ns (130 MHz)
     - 50 ns (20 MHz)
   * - ``pclk``
     - ``pclk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - 50 ns

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own
domain. ``test_mode`` bypasses the synchronizers. Every flop except the held buses of the two
crossings has an asynchronous reset, so assertion clears a domain at once. The minimum length is 4
cycles of the domain's clock, which covers the synchronizer and lets a handshake in flight see its
request or acknowledge drop.

- A core reset alone clears the pipeline, the search and the core's copy of the configuration, which
  resets to the register defaults. On release the core requests the whole configuration and keeps
  ``sym_ready`` low until it arrives.
- An APB reset alone restores the register defaults. On release the registers send the whole
  configuration with a restart, so the core restarts on the defaults.
- While its reset is active no port accepts a transfer: ``sym_ready`` is low, and ``apb_ready`` is low
  so that an APB master waits.

The configuration crosses from ``pclk`` to ``clk`` as a held bus under a four-phase request and
acknowledge handshake, each of the two through a two-flop synchronizer. Status and counters come back
as snapshots in the same way, a new one taken when the previous is acknowledged. A generation number
travels with each configuration and comes back with the snapshots, so a status read after a
restarting write never shows the lock of the old configuration. After each reset alone, after any
number of writes, both sides hold one configuration.

Either side can be reset in any cycle of a transfer, so the handshakes are built to survive it:

- A held bus (the configuration with its restart and clear flags and generation, or a snapshot with
  its generation) has no reset and changes only at the edge where its request rises. A reset of the
  sender drops the request at once, but the receiver can still load the bus up to two of its own
  cycles later, and it then loads a stable bus. An asynchronous reset of the bus would change it
  under that load.
- The receiver holds its acknowledge high in reset and lowers it only once its full synchronizer
  shows the request low. A request that it finds high after its own reset is acknowledged without a
  load, and the sender takes a new bus only on a low acknowledge, so every load follows a request
  that the receiver saw rise.
- The status receiver raises its acknowledge with the first of its two captures and keeps it through
  the second. After a core reset the first snapshot waits four ``clk`` cycles, not two. The registers
  can begin a capture from the old request up to two ``pclk`` cycles (40 ns) after ``rst_n`` falls,
  and at the minimum reset the acknowledge sample behind the first new snapshot is taken 8 ``clk``
  cycles (61.5 ns) after it, so that capture always shows in the acknowledge first.
- The core sees the APB reset through a third synchronizer, on a level that is low while the APB
  side is in reset. While it is low the core loads nothing, holds its acknowledge high, and clears its
  generation and the settling delay of the snapshots to 0.
- Generations count from 1 to 15 and 0 is never sent. A snapshot of a core that was reset, or that
  has not yet loaded the first bus after an APB reset, carries 0 and never passes the registers'
  check. A snapshot taken before an APB reset is never captured after it, because the registers'
  acknowledge holds it off.

After a core reset alone the core's request for the configuration is its next snapshot, which reports
that it holds none.

Modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (``scan_en`` = 1, ``test_mode``
= 1). Scan has 16 chains on ``clk`` and one on ``pclk``, about 800 flops each, stitched by location
after placement. No chain crosses a domain or ends on a synchronizer's first stage.

Each register group has one clock gate (``sg13g2_slgcp_1`` behind ``fec_clock_gate``, with a buffer on
its output), whose enable combines pass active and step valid. Gates are never cascaded, to keep the
insertion delay down.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per pass or path
     - at 3 passes
     - content
   * - survivor bank
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2 per pass
     - 6
     - 8 steps x 8 states a word
   * - deinterleaver
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1 per pass
     - 3
     - 1122 entries of 9 bits
   * - codeword buffer
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 1 per pass
     - 3
     - 409 bytes, 2 a word
   * - delay line
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4 per path
     - 8
     - steps of 6 bits packed without gaps
   * - reinterleaver
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1 per path
     - 2
     - 1122 entries of 9 bits

Every macro sits behind a wrapper (``sram_256x64`` and so on) that ties the BIST pins inactive and
``A_DLY`` high. The 512-word macros give read data 6.4 to 6.6 ns after the clock at the slow corner,
so their wrappers capture it two cycles after the access. The design never accesses them in
consecutive cycles, and an assertion in the wrapper checks this, which is what the two-cycle timing
exception rests on. The 256-word macros (5.0 to 5.3 ns) are captured in the next cycle by a register
at the macro's pins.

Floorplan
---------

Synthesis gives 1.28 mm2 of cells (74,000 at three passes, scan flops not yet swapped in) and the
SRAMs take 2.243 mm2. At the starting utilization of 58% the core is 6.08 mm2, and at 1.5:1 it is
about 3020 x 2013 um. Release 1.0 fixed the die at 3044.48 x 2038.52 um (core 3024.48 x 2018.52 um),
and the floorplan script holds that outline, so that the chip's slot stays as released. It stops
when the netlist would start more than half a point from 58% in it. The gated netlist of release
1.1 starts at 57.84% of the core as made (the core snaps inwards to the site grid).

.. list-table:: Macro sizes and pin edges
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - signal pins on the bottom edge
   * - 512x64 (delay line)
     - 784.48 x 191.34
     - 8
     - 348
   * - 256x64 (survivor bank)
     - 784.48 x 118.78
     - 6
     - 346
   * - 512x32 (deinterleaver, reinterleaver)
     - 416.64 x 191.34
     - 5
     - 188
   * - 256x16 (codeword buffer)
     - 236.80 x 118.78
     - 3
     - 106

Metal5 runs horizontally and is the only signal layer over a macro, so nothing crosses a macro
north to south. Every macro's pins lie on its bottom edge. The survivor banks face their array, and
every other macro faces a 40 um band in front of the back of its neighbour, which holds its read
registers, so logic beyond the band reaches the pins around that neighbour. A 3020 um edge holds
three 512x64 macros and one 512x32 beside them (2850 um with keep-outs), not four 512x64 as
before, so the eight delay-line macros no longer fit in the two edge rows. This is the three-pass
arrangement (``flow/floorplan_passes_3.tcl``); the two-pass derivative has its own (Two-pass
derivative, Floorplan), and the floorplan script stops on any other pass count.

- Edge rows. The north row (R0, pins down) holds, west to east, a delay macro, a 169 um channel
  for the APB pins over the channel between the first two columns, the reinterleaver into pass 2
  and two delay macros. The south row (MX, pins up) holds one delay macro in the west and two in
  the east, which leaves a 605 um channel for the clock, reset and scan pins.
- Heads. Below the north row each pass column has one more macro (R0, pins down): delay macros
  over passes 1 and 2 and the reinterleaver into pass 3 over pass 3. A delay segment passes on only
  six bits a step, so its four macros can lie apart, with links of about 1.5 mm. Delay line 1 runs
  south row, north row and the head of pass 1, and ends at the head of pass 2. Delay line 2 runs
  from the south and north rows in the east and ends in the south-east corner.
- Pass columns. Each Viterbi decoder is a sandwich, bank A (R0, pins down) above the
  add-compare-select array and bank B (MX, pins up) below it. The array is kept compact by a
  placement region at a density of 0.45, because its butterfly exchange is bound by wire. The
  deinterleaver and codeword buffer sit at the foot of the column (MX), pins up towards the
  Reed-Solomon logic. The outer sandwiches stand 50 um from the core edge, which leaves two channels
  of 283 um between the columns for the traffic from pass to pass and the logic of the passes.
- Bank channels. Whatever height the column has beyond its macros and bands goes to the two
  channels between the banks' read registers and the array, about 100 um each. They take logic of
  the passes at the placement density like any other free area. The earlier floorplan left bank
  B's read registers against the array, and global routing overflowed on Metal2 at the corners of
  bank B's pin edge, where its 346 pins turn into the channels beside it. The cells beside both
  corners of that edge are held to 40% density over 40 um.
- Bands. Between a pin edge and the macro that faces it we leave 40 um inside the 10 um
  keep-outs. It holds the wrapper's read register strip (two to four rows) and the wires that fan
  out from the pins along Metal3. A band of 40 um gives about 95 tracks on each of Metal3 and
  Metal5, against the 64 read bits that leave a wrapper strip sideways.
- Pins. Symbols enter on the west edge and the transport stream leaves on the east edge, both
  beside the pass columns. The APB channel takes 91 pins and the south channel 38. Pins lie on
  Metal2 to Metal4 and signals are routed on Metal2 to Metal5.
- Grid. Metal1 rails, Metal5 horizontal straps and TopMetal1 vertical straps, with the block pins
  on TopMetal1. TopMetal2 is left to the chip. The Metal5 pitch is under 70 um so that every macro's
  VDDARRAY pins are crossed. They leave out the 45.5 um next to the pin edge, so the shortest, on a
  256-word macro, spans 73.3 um.

.. list-table:: Heights of the first pass column, bottom to top (placement 8)
   :header-rows: 1

   * - item
     - height (um)
   * - south row with its keep-out
     - 201.3
   * - keep-out, band, foot macros, band
     - 311.3
   * - bank B, keep-out, read registers
     - 143.9
   * - channel
     - 99.4
   * - array
     - 502.7
   * - channel
     - 99.4
   * - read registers, keep-out, bank A
     - 143.9
   * - band, head macro, band, keep-out
     - 311.3
   * - north row with its keep-out
     - 201.3

Clock tree
----------

The ``clk`` pin is in the south channel, under the channel between the first two pass columns. A
trunk of about 1.0 mm runs up that channel to the die's mid-height, 535 um west of the centre,
and a balanced tree spreads from there. The chip balances this block against the demodulator and
the demultiplexer, so the insertion delay is capped at 3.0 ns, and a plain tree over this die is estimated
at 2.9 to 3.3 ns. We therefore budget it by stage at the slow corner and redesign a tree over 2.7 ns
before routing.

.. list-table:: Insertion budget at the slow corner
   :header-rows: 1

   * - stage
     - budget (ns)
   * - pin to the tree root (trunk, about 1.0 mm)
     - 0.55
   * - root to the pass columns (two levels, up to 2.5 mm)
     - 0.60
   * - clock gate and its output buffer
     - 0.45
   * - leaf levels, fanout 8 at most
     - 0.80
   * - margin to the redesign threshold of 2.7 ns
     - 0.30
   * - total
     - 2.70

Every SRAM clock pin is taken early on purpose, by about 0.3 ns at the fast corner (about 0.7 ns at
the slow one). The SRAM data and mask inputs need about 0.4 ns of hold at the fast corner against a
flop's 0.15 to 0.2 ns clock-to-output, so without that skew their 1567 logic-driven input pins would
each need a delay cell. The skew also helps every read path, and costs the writes as much; their
margins are listed under Timing, Budget at 150 MHz.

Each SRAM tap hangs on the nearest tree net whose arrival lies within 40 ps of the SRAM target, and
a net beyond 300 um is reached through a relay buffer at its driver. The tree builder gives every
leaf a ``sg13g2_buf_8``. At the end of the tree stage, on a global route of its own, each leaf then
takes a ``sg13g2_buf_4`` unless a register behind it would be clocked later than the latest register
before, which saves about 4 mW
and narrows the register arrival spread, since the early leaves slow down and the late ones keep
their size.

Power
-----

The power goal is 139.5 mW at the testbench workload, computed by sign-off at the typical corner
from the final netlist and its parasitics. The workload decodes a clean stream, so the
Reed-Solomon decoders have nothing to correct and stay idle almost all the time, while the Viterbi
arrays and the delay lines work on every symbol.

Most of the power goes into clock pins and the tree that drives them, so a register group that
loads rarely sits behind a clock gate (``fec_clock_gate``). The rules for a gate are:

- It covers at least 16 flops, so that the gate and its buffer cost less than they save.
- Its enable is a superset of every load condition of the group, built from flops through a few
  gates, and every register keeps its own enable behind it. A register therefore loads on exactly
  the same edges as without the gate, and no port moves by a cycle.
- Its test input is ``test_mode``, so scan shift clocks every flop.

.. list-table:: Clock gates of the power recovery
   :header-rows: 1

   * - unit
     - group behind the gate
     - share of cycles open at the workload
   * - Reed-Solomon decoder, each pass
     - the whole decoder
     - under 0.2%
   * - Reed-Solomon syndromes and erasure list, each pass
     - syndrome and erasure registers
     - 5 to 10%
   * - SRAM wrappers (survivor banks, delay segments, deinterleavers, feedback)
     - read data register
     - 9 to 18%
   * - counters
     - each pass's codeword counts, bit error count
     - under 0.1%, 5.6%
   * - deinterleaver, each pass
     - branch pointers and fill state
     - 11%

The release 1.1 run gave 123.8 mW in both revisions, against 155.0 mW in release 1.0. Release 1.1.1
sizes the clock tree's leaves by their registers' arrival (see Clock tree) and gives 119.2 mW, and
release 1.2, with the spare pool and sign-off's extraction in the flow, 120.0 mW. A
channel with errors keeps the decoders busy for longer, so its power lies higher than the
workload's.

.. list-table:: Power at the workload by class, releases 1.0, 1.1 and 1.1.1 (mW)
   :header-rows: 1

   * - class
     - release 1.0
     - release 1.1
     - release 1.1.1
   * - flops
     - 73.6
     - 52.6
     - 52.4
   * - clock tree and clock gates
     - 33.5
     - 23.2
     - 19.1
   * - SRAMs
     - 30.5
     - 30.5
     - 30.5
   * - other logic
     - 17.4
     - 17.4
     - 17.1
   * - total
     - 155.0
     - 123.8
     - 119.2

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Every register and clock buffer switches within a short burst after each rising clock edge, and
every SRAM starts its access there, while the grid is fed from TopMetal1 straps at the block's
edge. The charge of that burst must come from capacitance near the cells, so the rows carry decap
cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) in the free sites that the logic leaves. We size
them from the workload itself. Figures marked (e) rest on an estimate.

Droop budget. The chip gives the block no supply-noise budget, so we take what the block's timing
can absorb at the slow corner. A 54 mV droop (5% of 1.08 V) slows a two-stage FO4 inverter chain
from 237 ps to 266 ps (+12.4%, ngspice with the kit's slow models at 125 C), and 95 mV slows it by
24%. With every data cell's delay raised by 12.4% on top of the 5% OCV, the worst register or SRAM
setup path of the release 1.3 base reads +0.095 ns at the slow corner (0.861 ns without), and with
24% it reads -0.622 ns. The budget is therefore 54 mV. Static drop is 0.10% and does not count.

Charge. The per-instance power of the sign-off power run at the workload (release 1.2, typical
corner, 1.20 V, 130 MHz) gives each cell's charge per cycle as P / (V f). The charge of the burst
is counted as follows.

- Registers and clock buffers draw half of their internal charge at each clock edge, and the
  charge of the nets that they drive at the rising edge, when those nets rise (e).
- The rest of the logic spreads its charge over the cycle.
- An SRAM draws its whole access charge from the rising edge on (the kit's Liberty puts the read
  and write energy on the clock's rise), over its clock-to-output time of 3.8 ns (typical). The
  supply delivers 3.8 / 7.69 of it at the mean rate, and the rest is spread over the non-macro tiles
  within 100 um of the macro. The macros' own supply capacitance is not known and counts as zero (e).
- The burst lasts 0.5 ns (e), since the registers' clock arrivals spread over 0.19 ns and their
  outputs switch within 0.3 to 0.5 ns of the arrival. During it the supply delivers the edge
  charge's mean-rate share, 0.5 / 7.69. The logic's own draw in the burst takes the rest of the
  supply's current.
- Quiet cells hold their outputs through an open transistor and add their own capacitance between
  the rails. AC runs of the kit's cell netlists with its MOS models at the slow corner (inv_1,
  nand2_1, a221oi_1, sdfrbpq_1 and buf_8 holding a state) gave 0.18 to 0.83 fF per um2 of cell,
  and we count 0.5 fF/um2 (e) for cells other than registers and clock buffers, which switch.
  Wiring and wells are not in these netlists.
- The same AC runs on the decap cells' netlists (thin-oxide gates of 2.84 um2 and 1.42 um2) give
  33.8 fF for ``sg13g2_decap_8`` and 17.1 fF for ``sg13g2_decap_4`` at the slow corner, and 35.5 fF
  and 17.9 fF at the typical one (e). Layout parasitics and the gates' series resistance are not
  included.

The need of a tile is its burst charge (registers, clock buffers and SRAM share, less the supply's
credit) over 54 mV, less its quiet cells' capacitance. The charge is taken at the typical corner,
which is higher than at the slow one, and the capacitance and the budget at the slow corner. The
die is cut into 100 um tiles (31 x 21), and ``flow/decap_plan.py`` writes each tile's figures into
the demand table ``flow/decap_demand.csv``, from which the decap stage works. The regions are named
from the placement's region boxes: the ACS arrays, the survivor write strips (the wrapper strips
beside the Viterbi banks), the other SRAM wrappers, logic between them, and tiles under macros.
The clock tree's leaves are counted in the tiles that hold them (17.7 mW of the 70.1 mW of
registers and clock buffers).

.. list-table:: Decap demand and what the free sites hold, by region (demand from release 1.2's
   power run, free sites and decaps of the release 1.3 base)
   :header-rows: 1

   * - region
     - tiles
     - logic power (mW)
     - registers and clock buffers (mW)
     - SRAM power counted (mW)
     - burst charge (pC)
     - need (pF, e)
     - free sites hold (pF, e)
     - placed (pF, e)
     - tiles short
   * - ACS arrays
     - 155
     - 61.2
     - 47.0
     - 4.4
     - 175.7
     - 3,079
     - 1,636
     - 1,636
     - 121 of 152
   * - survivor write strips
     - 42
     - 6.3
     - 5.2
     - 3.6
     - 29.6
     - 519
     - 284
     - 283
     - 35 of 42
   * - other SRAM wrappers
     - 71
     - 8.1
     - 6.2
     - 5.0
     - 37.2
     - 664
     - 228
     - 228
     - 62 of 71
   * - logic
     - 194
     - 11.0
     - 9.4
     - 17.5
     - 89.0
     - 1,542
     - 1,682
     - 1,477
     - 101 of 187
   * - under macros
     - 189
     - 2.9
     - 2.3
     - 0
     - 7.8
     - 138
     - 122
     - 117
     - 31 of 43
   * - total
     - 651
     - 89.4
     - 70.1
     - 30.5
     - 339.4
     - 5,941
     - 3,953
     - 3,742
     - 350 of 495

The free sites exclude the macros' 10 um halo, the relief boxes, one site beside every cell (room
for antenna diodes and pin access) and four sites beside every spare cell. Dropping the one-site
margin would add 340 pF of free sites. The ACS array regions were sized for 45% density and hold 51% of
cell area per tile after repair.

Where the two do not meet. The need is 5.94 nF (e) and the free sites hold 3.95 nF, so the block
cannot meet its budget with its own decaps. With the 3.74 nF placed and the quiet cells counted
(4.09 nF), the whole burst of 339 pC would droop the block by 83 mV if all of it were shared
freely. Tiles share charge over the Metal1 rails and Metal5 and TopMetal1 straps, about 0.5 ohm
between neighbouring tiles (e), and pooled over 3 x 3 tiles the droop reads 111 mV at the median
ACS tile and 242 mV at the worst (e). The SRAMs' share (99 pC) is the least certain part, since
their own capacitance is left out. A full answer needs capacitance outside the block, on the chip
grid next to the straps or in the package, of about 2.2 nF (e), or a lower array density, which
the released outline does not allow. The integration notes pass these figures to the chip.


At 150 MHz. The 150 MHz grade has its own budget and demand table (``flow/decap_demand_150.csv``),
since its setup margin is smaller and its charge comes from its own netlist and layout. On the
grade's first build its worst slow-corner setup path read +0.457 ns; with data cells slowed by 8%
it read +0.028 ns and by 10% -0.079 ns (``make droop-margin``), so the margin absorbs about 8.5%,
which is 37 mV on the FO4 chain's scale (54 mV for 12.4%, taken as linear, which overstates the
slowdown below 54 mV since delay rises faster than linearly with droop). The budget is 36 mV. The
grade as released reads the same figures. The charge comes from the grade's power run at the
workload (137.5 mW at 150 MHz, typical corner, on the first build), with the same rules as above at
a period of 6.667 ns.

.. list-table:: Decap demand and what the free sites hold at 150 MHz, by region (demand from the
   grade's first build, free sites and decaps of the grade as released)
   :header-rows: 1

   * - region
     - need (pF, e)
     - free sites hold (pF, e)
     - placed (pF, e)
     - tiles short
   * - ACS arrays
     - 4,455
     - 1,584
     - 1,584
     - 139 of 155
   * - survivor write strips
     - 659
     - 304
     - 304
     - 36 of 42
   * - other SRAM wrappers
     - 858
     - 213
     - 202
     - 64 of 71
   * - logic
     - 2,242
     - 1,653
     - 1,435
     - 123 of 183
   * - under macros
     - 192
     - 124
     - 119
     - 30 of 44
   * - total
     - 8,405
     - 3,877
     - 3,643
     - 392 of 495

The grade places 115,315 decaps (100,083 ``sg13g2_decap_8``, 15,232 ``sg13g2_decap_4``), 3.64 nF
(e), and its free sites hold 3.88 nF, less than the base's since repair at the shorter period takes
more sites. Its need of 8.4 nF (e) leaves about 4.8 nF (e) to the chip, against 2.2 nF for the
130 MHz base.

Placement. The decap stage runs after global routing and its repairs, which are the last steps that
place, add or size cells, and before detailed routing, so that the router sees the decaps' Metal1.
It reads the demand table, cuts each row's free sites into runs per tile, and fills tiles in order
of need per free site, decap_8 first and decap_4 in what is left, until a tile's need is met or
its runs are full. A tile that stays short draws on its neighbours, so the free sites of every
tile beside a short one are filled too. Decaps are placed FIRM, and plain fill takes the rest of
the rows after routing. A later change that adds cells may remove decaps in its way, at 34 fF a
decap_8.

Grid current density
~~~~~~~~~~~~~~~~~~~~

Sign-off judges the static drop of each supply net. Its ir check also writes each segment's current
at the workload, and ``checks/current_density.py`` judges every wire segment of ``VDD`` and ``VSS``
by its current per um of drawn width, and every via by its current per cut, against the
``DCCURRENTDENSITY AVERAGE`` limits of the kit's technology LEF (Metal1 1 mA/um, Metal2 to Metal5
2 mA/um, TopMetal1 15 mA/um, Via1 to Via4 0.4 mA per cut, TopVia1 1.4 mA per cut). ``make signoff``
runs it after each revision's sign-off run. It fails on any segment or via over its limit, on a
missing report, and on a line that it cannot read or match to a shape of the grid.

The LEF states no temperature for these limits, and no text file of the kit does. The check leaves
out signal nets, the current inside a via array (the solver lumps each array into one resistor, so
the figure is the mean per cut), and the TopMetal1 straps' own current, since the ir check feeds each
net over whole straps. For those it reports the most that one strap collects, as a bound. The
workload is a clean stream, and a channel with errors draws more.

Timing
------

- The add-compare-select loop (branch metric register, add, compare, pin override, select) is the one
  loop that cannot be pipelined. Modulo metrics keep normalization out of it.
- Every other long path (Galois-field arithmetic, counters, configuration fan-out) is pipelined as
  needed.
- Placed timing at the slow corner, with scan flops, clock gates, 5% OCV and 230 ps of uncertainty,
  must be within 5% of the period before routing starts.
- The kit's SRAM fast views are at -55 C and the cells' at -40 C, so the flow pairs them explicitly in
  its fast corner. Hold is repaired in the base with margin toward 60 ps, since hold buffers must stay
  under 2% of cell area in both revisions.

Budget at 150 MHz
~~~~~~~~~~~~~~~~~

The 150 MHz grade (``muscari_fec_150``) is the same RTL at ``NUM_PASSES`` = 3 with its 22 SRAMs,
on the released outline and pins, with the core clock at 6.667 ns, 230 ps of setup and 60 ps of
hold uncertainty, 5% OCV, a 1.0 ns transition limit in every mode, the port budgets in nanoseconds
as released (symbols 3.1 ns, stream 3.5 ns, APB and ``irq`` 9 ns, scan 10 ns) and crossings and
asynchronous inputs bounded at 6.4 ns. Its SDC is the 130 MHz SDC with these values as settings.

The figures below start from the 130 MHz base's sign-off timing at the slow corner (release 1.3's
release run, func mode), sorted by path class by ``checks/path_classes.py`` from sign-off's timing
table. A path between ``clk`` and ``pclk`` or from an asynchronous input is a crossing, and the rest
are sorted by the names of their ends. The estimate at 6.667 ns moves each path by what the shorter
period takes from it: a single-cycle core path loses 1.025 ns, a read of a 512-word macro (captured
two cycles on) 2.05 ns, a crossing the 0.6 ns by which its bound shrinks, and a path inside the APB
clock nothing. A port path loses the full 1.025 ns or more, since its budget stays in nanoseconds
and counts from the registers' mean clock arrival, which moves with the tree. The uncertainty and
the derates are the same in both grades.

.. list-table:: Setup by path class, slow corner, func mode (ns)
   :header-rows: 1

   * - path class
     - endpoints
     - worst at 7.692 ns (release 1.3)
     - estimate at 6.667 ns
     - planned fix
   * - delay line SRAM address and control
     - 608
     - +0.862
     - -0.163
     - setup repair at the grade's period: size the position-to-address logic and buffer its three nets, which gained 14 to 21 fF of coupling along the wrapper strip in release 1.3. If still short at global route, clock the delay-line macros later (see SRAM clocks below).
   * - ACS add-compare-select loop
     - 6,905
     - +1.171
     - +0.146
     - setup repair (the compare and select cells and the exchange drivers across the array). The arrays keep their regions and density, since a lower density makes them taller and the exchange wires longer. If still short at global route, the loop's cells are upsized by hand ahead of repair.
   * - node sync, depuncture and lock
     - 589
     - +1.285
     - +0.260
     - setup repair
   * - depuncture lag counters
     - 12
     - +1.330
     - +0.305
     - setup repair
   * - pass and bit error counters
     - 887
     - +1.343
     - +0.318
     - setup repair
   * - survivor bank writes
     - 450
     - +1.472
     - +0.447
     - setup repair; the banks' early clock is kept (their reads need it)
   * - deinterleaver control
     - 971
     - +1.545
     - +0.520
     - setup repair
   * - Reed-Solomon decoders
     - 6,155
     - +1.605
     - +0.580
     - setup repair
   * - pass framing
     - 619
     - +1.790
     - +0.765
     - setup repair
   * - reinterleaver SRAM writes
     - 132
     - +1.920
     - +0.895
     - setup repair
   * - traceback and survivor registers
     - 4,387
     - +2.046
     - +1.021
     - none needed
   * - output
     - 54
     - +2.141
     - +1.116
     - setup repair (transport-stream output stage from the configuration)
   * - survivor bank reads
     - 384
     - +2.174
     - +1.149
     - none needed
   * - codeword buffer SRAM reads
     - 48
     - +2.223
     - +1.198
     - none needed
   * - feedback and pins
     - 2,043
     - +2.293
     - +1.268
     - none needed
   * - delay line control
     - 2,873
     - +2.417
     - +1.392
     - none needed
   * - stream outputs (3.5 ns)
     - 11
     - +2.453
     - +1.428
     - none needed
   * - delay line SRAM write data
     - 512
     - +2.608
     - +1.583
     - none needed
   * - Viterbi other
     - 286
     - +2.620
     - +1.595
     - none needed
   * - deinterleaver SRAM writes
     - 198
     - +3.221
     - +2.196
     - none needed
   * - reset recovery (clk and pclk)
     - 14,158
     - +3.334
     - +2.309
     - none needed
   * - codeword buffer SRAM writes
     - 129
     - +3.356
     - +2.331
     - none needed
   * - symbol inputs (3.1 ns)
     - 7
     - +3.381
     - +2.356
     - none needed
   * - other
     - 1,116
     - +3.383
     - +2.358
     - none needed
   * - sym_ready output (3.1 ns)
     - 1
     - +3.406
     - +2.381
     - none needed
   * - crossings and asynchronous inputs
     - 512
     - +5.128
     - +4.528
     - none needed
   * - APB decode and registers (pclk)
     - 925
     - +5.724
     - +5.724
     - none needed
   * - delay line SRAM reads (two cycles)
     - 512
     - +8.555
     - +6.505
     - none needed
   * - reinterleaver SRAM reads (two cycles)
     - 54
     - +8.568
     - +6.518
     - none needed
   * - deinterleaver SRAM reads (two cycles)
     - 96
     - +8.674
     - +6.624
     - none needed

Only the delay line's address path starts short, by 0.16 ns; the ACS loop and five more classes
start within 0.6 ns. A deficit of a few tenths of a nanosecond on paths of 5 to 6 ns is what sizing
and buffering recover, so the plan rests on setup repair at the grade's period and changes no
placement region, clock or RTL up front. The flow repairs setup after placement, after the tree and
on the global route at the grade's period, and a class still short at global route gets the
fallback named in its row. The 1.0 ns transition limit and 60 ps of hold hold from the first
database, so repair works to them at every stage.

SRAM clocks. Every SRAM clock pin stays early, as in the 130 MHz base, by about 0.77 ns at the
slow corner and 0.31 ns at the fast one against the register mean: the data and mask inputs' hold
at the fast corner needs it. The skew helps each read by what it takes from each write. In release
1.3 the writes kept +0.86 ns (delay line address, whose macro is clocked 0.91 ns before the
segment's gated registers that launch it), +1.47 ns (survivor banks), +1.92 ns (reinterleavers),
+2.61 ns (delay line data) and +3.2 ns or more (deinterleavers, codeword buffers). At 6.667 ns the
256-word reads keep about 1.15 ns and the 512-word reads, captured two cycles on, 6.5 ns. The
delay-line macros can therefore be clocked up to 0.2 ns later if their address path stays short;
at the fast corner that costs 35 of their 512 data inputs a hold delay cell (by the hold slacks
of the grade's sign-off run). The survivor banks' and codeword buffers' reads cannot give time back, so their clocks
stay.

Clock tree. The tree keeps the 130 MHz design (trunk, balanced spread, SRAM taps, leaves sized by
their registers' arrival) with the same insertion budget by stage (2.7 ns, cap 3.0 ns). The
register arrival spread, the latest less the earliest ``clk`` register clock pin at the slow corner
in sign-off's timing, must stay at 0.287 ns or less (release 1.0's); the 130 MHz base reads 0.177
ns. The grade's tree reads 0.151 ns of skew as built and 0.279 ns at sign-off; the growth comes
with the repairs and routing after the tree. A skew bound of 0.15 ns on the tree builder gave
0.303 ns and was dropped. ``make signoff`` checks the spread on sign-off's own table
(``checks/register_spread.py``).

Supply droop. The decap plan takes its droop budget from the slow corner's setup margin
(Decoupling capacitance). At 150 MHz the margin is smaller, so the grade has its own budget of
36 mV and its own demand table; the figures are in that section.

Spare cells
-----------

The hold and transition ECO after the base masks is metal-only, so the base carries a pool of spare
cells for it. We sized the pool from release 1.1.1's ECO, which added 135 hold buffers and resized 24
drivers. Of the 135 buffers, 107 stood in one band of the die along the pin edges of the head and
north-row macros, and the resized drivers stood in the same band. Of the 329 hold endpoints within
0.1 ns of failing at the fast corner (60 ps of uncertainty), 244 were data inputs of the delay-line
macros, along the pin edges of the north, head and south rows. The map is in the spare plan record
(``runs/spare_plan.rst``).

The pool is placed after global placement by a stage of its own, which finds every site by query
(core, macros and their halo, the relief boxes at the banks' pin corners, the array and wrapper
regions):

- Lattice sites on a diamond lattice, 200 um apart in a row and rows 100 um apart, every other row
  offset by half a pitch. This covers the core within 100 um along x plus y with half the sites of a
  square grid.
- Read-strip sites every 80 um along the pin edge of each delay-line macro, within 40 um beyond its
  keep-out.
- Gap sites wherever a bin of cells is still more than 120 um from a delay cell, mostly beside
  macros and keep-outs.

Each lattice site moves to the least crowded spot within 40 um, a read-strip site within 20 um and a
gap site within 60 um (cell area from global placement in a 20 um window), with both ends of its
cluster outside the keep-outs. No site may lie in a macro's halo, in the relief boxes, or in the channels between an ACS
array and the read strips of its banks, which carry the banks' read and write buses. These were the
most crowded routing of the die, with the pass column feet, where the relief boxes stand.

.. list-table:: Spare cluster contents
   :header-rows: 1

   * - site
     - cells
     - count
   * - lattice and gap
     - ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_4``
     - 334
   * - read strip
     - two ``sg13g2_dlygate4sd3_1``
     - 80
   * - every fourth lattice site, in addition
     - ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_mux2_1``, ``sg13g2_xor2_1``,
       ``sg13g2_a21oi_1``
     - 57
   * - every other kit, in addition
     - ``sg13g2_sdfrbp_1`` (scan flop with reset)
     - 29

Every input of a spare is tied low through ``sg13g2_tielo`` cells of its own cluster, eight inputs
to a tie cell at most, and every output is open. Gates and tie cells are dont_touch, so that no
repair sizes or removes them. The spare flops are not, because the tree builder stops on a
dont_touch flop. Their clock and reset are tied, and they stay off the scan chains.

.. list-table:: Spare pool
   :header-rows: 1

   * - figure
     - value
   * - delay cells, buffers, tie cells
     - 494, 334, 500
   * - kit gates, scan flops
     - 342, 29
   * - all spare cells
     - 1,699
   * - share of placed instances
     - 1.88% of the routed base's 90,416 placed instances
   * - area, share of cell area
     - 22,163 um2, 1.33% of the cell area
   * - reach to a delay cell or buffer
     - 120 um along x plus y from every 10 um bin of cells but one (130 um)
   * - reach to a whole kit
     - 700 um at worst

Post-route ECO
--------------

After the base masks the hold uncertainty rises to 60 ps and the transition limit falls to 1.0 ns.
The ECO is metal-only: it may change Metal1 to Metal5 and Via1 to Via4, and it adds, removes, moves
or resizes no cell, fill included. It keeps the floorplan, macros, pins, clock tree, TopVia1 and
TopMetal1 of the base.

The ECO is a script on the routed base database. It connects spare cells into nets and reroutes only
the nets that change:

- A hold endpoint under 20 ps of slack at 60 ps, in any mode at either corner, gets a spare delay
  cell ahead of its pin, or a spare ``sg13g2_buf_4`` where its setup slack at the slow corner is
  under 1.0 ns. Under 0.3 ns it gets neither and is reported.
- A net within 15% of the transition limit keeps its loads nearest the driver, and a spare
  ``sg13g2_buf_4`` takes the far half, or the only load of a long net. The buffer is sought on the
  line from the driver to those loads, within 150 um. A spare beyond the loads would lengthen the
  driver's wire, so such a net is left and reported.
- Antennas on the rerouted nets are cured by jumpers, never by diodes.

Each round is timed on parasitics extracted as sign-off extracts them: OpenROAD's extraction from
the DEF, with the technology LEF's cut resistance (20 ohm a via, not the platform's 2) and 1.12 and
0.88 times the capacitance at the slow and fast corners. A weak driver next to its load can only be
mended by a new or larger cell, so the base repairs transitions before routing and the ECO leaves
such nets as they are.

Two-pass derivative
-------------------

``muscari_fec_2pass`` is the same RTL with ``NUM_PASSES`` = 2, built with ``make NUM_PASSES=2`` in a
folder of its own and signed off against ``signoff/muscari_fec_2pass.limits.toml``. It runs the core
clock at 7.692 ns with the reliability review's 60 ps of hold uncertainty and 1.0 ns transition limit
from its first database, so it ships as one revision with no ECO revision. The flow, the SDC of both
modes and the sign-off configuration come from the block's own sources with settings
(``flow/passes_2.tcl``, the SDC's variables and the Makefile's pass count), so there is no second
copy of the constraints. The bench runs the RTL at two passes through the define
``MUSCARI_NUM_PASSES``, which the derivative's design file sets.

Limits that differ from the released block: at most 91.0 mW at the workload, a die of at most
3,800,000 um2 at an aspect of 1.45 to 1.55, and a ceiling of 130,000 cells. Throughput, port budgets,
crossing bounds, IR drop and routing layers are the block's.

Ports and registers
~~~~~~~~~~~~~~~~~~~

The ports are those of the three-pass block, with the same names, widths and budgets. The register
map changes only where ``NUM_PASSES`` enters it:

.. list-table:: Registers that depend on the pass count
   :header-rows: 1

   * - register
     - three passes
     - two passes
   * - ID (0x000)
     - 0x4D460303
     - 0x4D460302
   * - CONFIG (0x004), reset value
     - 0x001D3F0E (passes 3)
     - 0x001D3F0A (passes 2)
   * - CONFIG passes, written 1 or 2
     - as written
     - as written
   * - CONFIG passes, written 3
     - 3
     - stored as 2, reads back 2, and the core runs two passes
   * - CONFIG passes, written 0
     - stored as 1
     - stored as 1
   * - PASS2_* (0x050 to 0x05C)
     - read-only counters of pass 2
     - read-only counters of pass 2
   * - PASS3_* (0x060 to 0x06C)
     - read-only counters of pass 3
     - unmapped
   * - IRQ_STATUS bit 1 at the reset configuration
     - follows PASS3_UNCORRECTABLE
     - follows PASS2_UNCORRECTABLE

An unmapped address behaves as everywhere else in the map. A read of PASS3_* returns 0 with
``apb_slverr`` high, and a write changes nothing and has ``apb_slverr`` high. Note that a write to
these addresses has ``apb_slverr`` in both builds (read-only at three passes, unmapped at two), but
only the two-pass block also flags the read. Addresses 0x070 to 0x0FC are unmapped in both.

The following are the same in both builds:

- HYPOTHESIS, THRESHOLDS, NODE_THRESHOLD, IRQ_ENABLE, STATUS and COUNTER_CLEAR, with their fields,
  reset values and effects.
- IRQ_STATUS bit 1 watches the last active pass, so with one active pass it follows
  PASS1_UNCORRECTABLE. A change of the active passes does not set it by itself, because the value it
  is compared with is taken from the new last pass at the first snapshot after the write.
- CHANNEL_BIT_ERRORS counts the pass-1 channel bit errors on the path into pass 2. It counts only
  while pass 2 is active, so with one active pass it holds its value.
- The counters of a pass above the active count keep their values. Only a core reset or a counter
  clear sets them to 0.
- The reset behaviour of the interface specification, with PASSk_* for k = 1 and 2.

Latency
~~~~~~~

Every unit between the depuncturer and the output stage moves in steps, so the latency is fixed in
steps and grows by exactly ``D`` for each active pass. For a decoded byte that was sent on
interleaver branch ``j`` (``j = x mod 12`` for channel byte ``x``) and ``k`` active passes it is

``L = 320 + 8 + 8 ((11 - j) 204 + 1) + 8 x 408 + (k - 1) D = 3600 + 1632 (11 - j) + 21568 (k - 1)``

steps, from the step that carries the byte's MSB into pass 1 to the step on which the last active
pass hands the byte to the output stage. In DVB-S every sync byte travels on branch 0 and takes the
longest latency. At one step per clock (rate 1/2 with a symbol every clock) the ports add 4 clocks, so the
latency from the clock edge that accepts the symbol carrying the MSB to the edge at which
``ts_valid`` is high with the byte is ``L + 4`` clocks.

.. list-table:: Latency from symbol to decoded byte at one step per clock (130 MHz)
   :header-rows: 1

   * - active passes
     - branch 11, shortest (clocks, us)
     - branch 0, longest (clocks, us)
     - mean over branches (clocks, us)
   * - 1
     - 3,604 (27.7)
     - 21,556 (165.8)
     - 12,580 (96.8)
   * - 2
     - 25,172 (193.6)
     - 43,124 (331.7)
     - 34,148 (262.7)
   * - 3, for comparison
     - 46,740 (359.5)
     - 64,692 (497.6)
     - 55,716 (428.6)

At a lower symbol rate the steps come at the information bit rate, so the time is ``L`` divided by
that rate. At 45 Msym/s and rate 7/8 (78.75 Mbit/s) one pass takes 45.7 to 273.7 us and two passes
319.6 to 547.6 us, since ``D`` adds 273.9 us. The first packet after a
restart also leaves ``D`` steps later with two active passes than with one.

Coding gain
~~~~~~~~~~~

We measured the gain of the second and third pass with ``model/coding_gain.py``, which runs the
reference model on the symbol streams of the locked multi-pass cases (``tests/cases/NAME.sym`` with
the register writes of ``NAME.reg``) at 1, 2 and 3 active passes, and on a short Es/N0 sweep. Its
output is ``model/coding_gain.txt``. Pass ``k`` decodes the same codewords whatever the number of active
passes above it, so one three-pass decode gives the packet error rate at every pass count. The
erasure cases are built so that pass 2 meets the limits of the erasure decode, and two of their
codewords stay uncorrectable by design.

.. list-table:: Uncorrectable codewords per pass in the locked cases
   :header-rows: 1

   * - case
     - stream
     - pass 1
     - pass 2
     - pass 3
     - of the codewords every pass decoded (pass 1, 2, 3)
   * - pinning_gain
     - DVB-S 1/2, 1.8 dB
     - 20 of 44
     - 3 of 31
     - 0 of 17
     - 9, 3, 0 of 17
   * - dss_pinning
     - DSS 6/7, 5.8 dB
     - 24 of 51
     - 0 of 33
     - 0 of 14
     - 9, 0, 0 of 14
   * - erasure_r4_dvbs
     - DVB-S 7/8, 9.0 dB
     - 3 of 38
     - 2 of 25
     - 2 of 11
     - 3, 2, 2 of 11
   * - erasure_s1_dvbs
     - DVB-S 1/2, 6.0 dB
     - 3 of 38
     - 2 of 25
     - 2 of 11
     - 3, 2, 2 of 11
   * - erasure_r4_dss
     - DSS 6/7, 8.0 dB
     - 3 of 52
     - 2 of 34
     - 2 of 15
     - 3, 2, 2 of 15
   * - erasure_s1_dss
     - DSS 2/3, 7.0 dB
     - 3 of 53
     - 2 of 35
     - 2 of 16
     - 3, 2, 2 of 16
   * - workload
     - DVB-S 1/2, 4.0 dB
     - 0 of 40
     - 0 of 27
     - 0 of 13
     - 0, 0, 0 of 13

The output compares the packets that every pass count puts out, which are the first ones after
lock. Bit errors are those of the output bytes against the case's transport stream, with the
packets flagged by ``ts_error`` included.

.. list-table:: Output at 1, 2 and 3 active passes over the common packets
   :header-rows: 1

   * - case
     - packets
     - ts_error (1, 2, 3 passes)
     - bit errors (1, 2, 3 passes)
     - channel bit errors (2 or 3 passes)
   * - pinning_gain
     - 16
     - 9, 3, 0
     - 277, 93, 0
     - 6111
   * - dss_pinning
     - 12
     - 9, 0, 0
     - 279, 0, 0
     - 591
   * - erasure_r4_dvbs
     - 10
     - 3, 2, 2
     - 172, 137, 137
     - 330
   * - erasure_s1_dvbs
     - 10
     - 3, 2, 2
     - 159, 128, 128
     - 2168
   * - erasure_r4_dss
     - 13
     - 3, 2, 2
     - 152, 127, 127
     - 527
   * - erasure_s1_dss
     - 14
     - 3, 2, 2
     - 159, 123, 123
     - 1021
   * - workload
     - 12
     - 0, 0, 0
     - 0, 0, 0
     - 5864

Only pinning_gain separates two passes from three, with 3 of 16 packets flagged at two passes and
none at three. In dss_pinning the second pass already corrects every codeword.

The sweep takes the stream of pinning_gain (DVB-S, rate 1/2, fixed hypothesis, ``LOCK_COUNT`` 1)
from 1.60 to 2.20 dB in steps of 0.05 dB, with seeds 130 to 133 and 24000 channel bytes a run, and
counts the uncorrectable codewords of each pass among the codewords that all three passes decoded.
No run lost its lock.

.. list-table:: Packet error rate against Es/N0, DVB-S rate 1/2
   :header-rows: 1

   * - Es/N0 (dB)
     - codewords
     - one pass
     - two passes
     - three passes
   * - 1.60
     - 242
     - 0.769
     - 0.467
     - 0.273
   * - 1.65
     - 242
     - 0.624
     - 0.285
     - 0.165
   * - 1.70
     - 242
     - 0.521
     - 0.198
     - 0.103
   * - 1.75
     - 242
     - 0.413
     - 0.087
     - 0.012
   * - 1.80
     - 262
     - 0.332
     - 0.053
     - 0
   * - 1.85
     - 242
     - 0.236
     - 0.017
     - 0
   * - 1.90
     - 282
     - 0.163
     - 0.011
     - 0
   * - 1.95
     - 282
     - 0.089
     - 0
     - 0
   * - 2.00
     - 282
     - 0.050
     - 0
     - 0
   * - 2.05
     - 282
     - 0.032
     - 0
     - 0
   * - 2.10
     - 282
     - 0.021
     - 0
     - 0
   * - 2.15
     - 282
     - 0.007
     - 0
     - 0
   * - 2.20
     - 282
     - 0.004
     - 0
     - 0

.. list-table:: Es/N0 at a fixed packet error rate, DVB-S rate 1/2
   :header-rows: 1

   * - packet error rate
     - one pass (dB)
     - two passes (dB)
     - three passes (dB)
     - gain of two passes over one (dB)
     - gain of three passes over two (dB)
   * - 0.1
     - 1.94
     - 1.74
     - 1.70
     - 0.20
     - 0.04
   * - 0.01
     - 2.13
     - 1.90 to 1.95
     - 1.75 to 1.80
     - 0.18 to 0.23
     - 0.10 to 0.20

Points are interpolated in the logarithm of the rate between the two levels that bracket it. A
range means that the higher level had no uncorrectable codeword. The curves fall steeply, so at a
fixed Es/N0 the third pass still removes most of what the second leaves (at 1.80 dB 14 codewords
against none), while in Es/N0 it is worth 0.04 dB at a rate of 0.1 and 0.1 to 0.2 dB at 0.01. The
figures at 0.01 rest on two to four codewords a level. The sweep covers rate 1/2 only.

Memories
~~~~~~~~

.. list-table:: SRAM instances of the two-pass derivative
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - content
   * - ``gen_pass[1].u_pass.u_viterbi.u_bank_a.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - pass 1 survivor bank A, even words
   * - ``gen_pass[1].u_pass.u_viterbi.u_bank_b.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - pass 1 survivor bank B, odd words
   * - ``gen_pass[1].u_pass.u_deint.u_memory.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - pass 1 deinterleaver, 1122 entries of 9 bits
   * - ``gen_pass[1].u_pass.u_rs.u_buffer.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 256 x 16
     - pass 1 codeword buffer, 409 bytes
   * - ``gen_pass[2].u_pass.u_viterbi.u_bank_a.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - pass 2 survivor bank A
   * - ``gen_pass[2].u_pass.u_viterbi.u_bank_b.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - pass 2 survivor bank B
   * - ``gen_pass[2].u_pass.u_deint.u_memory.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - pass 2 deinterleaver
   * - ``gen_pass[2].u_pass.u_rs.u_buffer.u_macro``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 256 x 16
     - pass 2 codeword buffer
   * - ``gen_delay[1].u_delay.u_segment_1.u_memory.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - delay line into pass 2, segment 1 (5376 steps)
   * - ``gen_delay[1].u_delay.u_segment_2.u_memory.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - segment 2 (5376 steps)
   * - ``gen_delay[1].u_delay.u_segment_3.u_memory.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - segment 3 (5376 steps)
   * - ``gen_delay[1].u_delay.u_segment_4.u_memory.u_macro``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 512 x 64
     - segment 4 (5440 steps)
   * - ``gen_feedback[1].u_feedback.u_memory.u_macro``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 512 x 32
     - reinterleaver from pass 1 into pass 2, 1122 entries of 9 bits

The instance names are those of the synthesized netlist. The 13 macros hold 248 kbit in 1.269 mm2
of macro area, against 444 kbit and 2.243 mm2 at three passes. Dropped are pass 3 (two survivor
banks, a deinterleaver and a codeword buffer), the second delay line (four 512x64) and the
reinterleaver into pass 3.

Floorplan
~~~~~~~~~

Synthesis at two passes gives 48,667 cells (9,572 registers) and 0.848 mm2 of cells, and the 13
SRAMs take 1.269 mm2. At 58% the core needs 3.65 mm2, which at 1.5:1 is 2340 x 1560 um. The die is
2360.0 x 1579.5 um (3,727,620 um2, aspect 1.494), and the netlist starts at 58.10% of the core as
made (2339.52 x 1557.36 um). The outline is a setting (``die_size`` in ``flow/passes_2.tcl``) and
is held once released.

The data flow is shorter than at three passes. Symbols enter in the west and go to pass 1 and into
the delay line. Pass 1's Reed-Solomon output is written into the reinterleaver, whose bytes pin the
trellis of pass 2 while the delay line hands pass 2 the same symbols. Pass 2 drives the stream in
the east. The arrangement is ``flow/floorplan_passes_2.tcl``, found by query like the three-pass
one, and the rules of the block's floorplan hold (pin edges facing the logic, 10 um keep-outs, 40 um
bands, the bank sandwich, the relief boxes at bank B's pin corners).

- Pass columns. Pass 1 stands 50 um from the west edge and pass 2 50 um from the east edge, each
  a bank sandwich with its deinterleaver and codeword buffer at its foot (MX, pins up). The channel
  between the columns is 671 um wide and holds the symbol sync, the feedback logic, the registers
  and the Reed-Solomon logic that spills from the feet.
- Edge rows. The north row (R0, pins down) holds a delay macro over each column, with the APB pin
  channel of 731 um between them. The south row (MX, pins up) holds a delay macro under each column
  and the reinterleaver next to the eastern one, under the east end of the channel between the
  columns (20 um of it lies under pass 2's column), with a 294 um channel for the clock, reset and
  scan pins west of it.
- Delay line. Its four macros run south-west, north-west, north-east and south-east, so the line
  starts in the west, where the symbol sync writes it, and ends beside pass 2, which reads it. A
  segment passes on six bits a step, so its long links carry little (delay line control has 2.6 ns
  of slack).
- Reinterleaver. It is written once a byte by pass 1's Reed-Solomon logic, which lies in the
  channel at the foot of the columns, and read into pass 2's pinning logic, whose path into the
  add-compare-select array is timed every clock. It therefore stands between the two feet, nearer
  the reader.
- Arrays. Between the south row, the feet and the north row each column keeps 783 um for its
  sandwich, 210 um less than at three passes. At the released density of 0.45 the array would leave
  no channel to the banks, so its region is set to 0.52 (442 um high), which leaves bank channels of
  30 um. Clock, repair and scan cells also land in the region, so the routed arrays hold about 64%
  of cell area against 51% in the block, which leaves less room for decaps there.
- Pins. The block's sides and order: symbols on the west edge, the stream on the east edge, APB,
  ``pclk`` and ``presetn`` on the north edge and ``clk``, ``rst_n``, scan and ``test_mode`` on the
  south edge. The order along each edge is that of the released base layout
  (``flow/released_pin_order.csv``, written by ``flow/pin_order.py`` from release 1.4), placed as
  ordered groups in each edge's channel, and the floorplan check compares it. The positions differ
  with the outline; the integration notes give them.

.. list-table:: Heights of a pass column, bottom to top (two passes)
   :header-rows: 1

   * - item
     - height (um)
   * - south row with its keep-out
     - 201.3
   * - keep-out, band, foot macros, band
     - 311.3
   * - bank B, keep-out, read registers
     - 140.1
   * - channel
     - 30.4
   * - array
     - 442.3
   * - channel
     - 30.4
   * - read registers, keep-out, bank A
     - 140.1
   * - band, keep-out, north row with its keep-out
     - 261.3

Clock tree and grid
~~~~~~~~~~~~~~~~~~~

The ``clk`` pin lies in the middle of the south pin channel (x = 961.7 um), under the channel
between the columns. The trunk of three ``sg13g2_buf_16`` rises 790 um to the die's mid-height,
218 um west of the centre, and the tree spreads from there. The insertion delay is capped at 3.0 ns
at the slow corner and the register arrival spread at 0.287 ns, as for the block, and the SRAM taps,
the early SRAM clock and the leaf sizing are the block's.

The first tree spread the register arrivals over 0.300 ns at sign-off: its builder clocked the
delay-line and deinterleaver groups at the south-east foot about 0.3 ns after the registers near the
root. With the tree builder's skew bound at 50 ps (``tree_max_skew``) the spread fell to 0.207 ns,
at 1.90 to 2.10 ns of register arrival. The builder reports that it keeps 111 ps back for routing,
which takes up the whole bound, and its own skew came to 100 ps; bounds of 80 and 110 ps gave the
unbounded tree again, and 150 ps was not tried. The bound cost 0.17 ns of slow-corner setup slack
(+1.463 to +1.296 ns), 17 ps of fast-corner hold slack and 1.1 mW of clock power, and added 131
leaves (``runs/derivative_2pass.rst``). The SRAM taps come within 88 ps of their target (the block's
come within 70 ps), so the SRAM clocks lead the registers by 0.65 to 0.87 ns at the slow corner and
0.24 to 0.36 ns at the fast one.

The grid is the block's design on the new outline: Metal1 rails, TopMetal1 straps at 75.6 um that
carry the block pins (33 pin shapes a rail, 31 of them whole straps), and Metal5 straps at 40 um
over each macro. Scan keeps the block's 17 chains, since the ports are the RTL's: 16 on ``clk`` and
one on ``pclk``, 9,572 flops at 527 to 566 a chain (the block has 655 to 876). The spare pool keeps
the block's lattice, density and reach (1,006 cells, 1.82% of the cells before the tree, every bin
within 120 um of a delay site but one at 130 um).

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

The derivative takes its droop budget from its own slow-corner setup margin, as the block does.
With every data cell slowed by 24% on top of the 5% OCV, which is what 95 mV of droop does to the
FO4 chain of the block's budget, the worst setup path of the routed derivative reads +0.062 ns
(+1.404 ns without, ``make NUM_PASSES=2 droop-margin`` on the build with the released pin order),
so the budget is 95 mV. As in the block, only data cells are slowed. The clock tree keeps the SDC's
derate, although its leaves in the arrays droop with them. The demand table
``flow/decap_demand_2pass.csv`` comes from that build's power run at the workload with the block's
charge model (Decoupling capacitance above), in 100 um tiles (24 x 16).

.. list-table:: Decap demand of the derivative by region (estimates, 95 mV)
   :header-rows: 1

   * - region
     - tiles
     - need (pF)
     - free sites hold (pF)
     - placed (pF)
     - tiles short
     - shortfall (pF)
   * - ACS arrays
     - 85
     - 1,195
     - 643
     - 643
     - 71
     - 603
   * - survivor write strips
     - 14
     - 75
     - 93
     - 93
     - 5
     - 9
   * - other SRAM wrappers
     - 38
     - 329
     - 131
     - 131
     - 32
     - 216
   * - logic
     - 129
     - 558
     - 1,341
     - 1,056
     - 26
     - 64
   * - tiles under macros
     - 118
     - 30
     - 24
     - 23
     - 9
     - 21
   * - total
     - 384
     - 2,187
     - 2,232
     - 1,946
     - 143
     - 912

The decap stage places 61,958 cells (53,052 ``sg13g2_decap_8`` and 8,906 ``sg13g2_decap_4``), 1.95
nF, and fills the tiles beside the short ones. The arrays and SRAM wrappers stay short, as in the
block. The totals leave 0.24 nF of the need (estimate) to the chip, and the tiles that are short
miss 0.91 nF between them. Spread over every decap and quiet cell of the die, the burst charge
(168 pC from registers and clock buffers, 62 pC from the SRAMs) gives about 105 mV against the
95 mV budget. The integration notes pass the tile figure, 0.91 nF, to the chip.

Testbench runs at two passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative runs the block's testbench on the RTL built with ``MUSCARI_NUM_PASSES = 2``, with
the runs of ``tests/bench_2pass.txt``. The testbench compares a case with the model in full only
where the case's pass count equals the active passes. Each three-pass case therefore has a
two-pass twin, ``NAME_2pass``, with the same stream, errors and registers, decoded by the model
with two passes. The one-pass runs are the block's own. The workload run keeps the case
``workload``, which the test names itself, and gives the throughput figure. The workload's model
figures at two passes come from ``workload_2pass`` in a run of its own. The reset crossing test
is not among these runs. Its set-up loads the three-pass case ``dss_pinning``, writes three passes
to CONFIG and then expects them to read back, where the derivative holds two as the register map
above states. A run of it at two passes failed in that comparison alone (three errors, one for each
reset of the lock-restarting group) and passed every other group. The derivative's sign-off
configuration therefore runs it (``+test=reset_crossing``) as an extra bench: the same testbench,
written by make with ``tb/two_pass_crossing.py``, which changes only the set-up's case to
``dss_pinning_2pass``. Sign-off counts an extra bench in its coverage and mutants checks, which run
it on every mutant, but not in its bench check.

.. list-table:: Testbench runs at two passes
   :header-rows: 1

   * - run
     - cases
     - compared
   * - ``workload``
     - ``workload``
     - throughput (at least one bit a clock), lock, first packet, packets, uncorrectable of both passes
   * - ``acquisition`` (three runs)
     - one-pass acquisition and search cases, the shifted search
     - everything against the model, node test length, search order
   * - ``multipass`` with 10% idle cycles
     - ``pinning_gain_2pass``, ``erasure_s1_dvbs_2pass``, ``erasure_s1_dss_2pass``
     - everything against the model, gain of pass 2, IRQ_STATUS
   * - ``multipass``
     - ``workload_2pass``, ``dss_pinning_2pass``, ``erasure_r34``, ``erasure_r4_dvbs_2pass``, ``erasure_r4_dss_2pass``
     - everything against the model, gain of pass 2, IRQ_STATUS
   * - ``group_sync``, ``config_change`` (two runs), ``resets``, ``reset_sweep``, ``registers``
     - as on the block
     - as on the block, and pass 3's counter block reads as unmapped

All twelve runs pass in 23 s of simulation, and the workload decodes 130.0 Mbit/s at 7.692 ns.
Coverage is 98.8% of lines and 98.6% of branches, with no point lost against three passes. The
mutants check catches 29 of 30 mutants over all modules and 19 of 20 in control logic. The
survivors are the framing restart known from the block and the count of the erasure reference
in the feedback. That count can only move the reference's valid flag within the first 41 byte
steps after a restart, before any codeword is decoded.
