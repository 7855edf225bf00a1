Streams with errors: correction load and the Reed-Solomon deadline
==================================================================

Every power figure of the block so far comes from the workload, a rate 1/2 stream at 4.0 dB in
which the Reed-Solomon decoders see no byte error. We wrote streams with errors from the model's
channel (``python3 -m model.cases --threshold --capacity``) and ran the sign-off testbench on each
of them with the model comparison, and with a decision-deadline monitor beside it.

Streams
-------

Each stream has a fixed hypothesis and runs, after the lock, at least 110,000 steps with every
active pass decoding, against the workload run's 101,770 clocks. Steady state starts where the last
pass's first codeword has entered its Reed-Solomon decoder. Every stream has a two-pass twin with
the same inputs, decoded by the model at two passes. The locked cases are unchanged and
``signoff lock`` passes.

.. list-table:: Streams (model, three passes)
   :header-rows: 1

   * - stream
     - rate, Es/N0
     - symbols
     - steps
     - lock step
     - steady state
   * - ``threshold_r12``
     - 1/2, 3.0 dB
     - 186,978
     - 186,978
     - 13,376
     - 76,104 to 186,978
   * - ``threshold_r78``
     - 7/8, 7.5 dB
     - 106,847
     - 186,982
     - 13,380
     - 76,108 to 186,982
   * - ``threshold_dss67``
     - DSS 6/7, 7.0 dB
     - 105,124
     - 180,212
     - 7,330
     - 69,594 to 180,212
   * - ``capacity_r12``
     - 1/2, 1.9 dB
     - 186,978
     - 186,978
     - 13,376
     - 76,104 to 186,978
   * - ``capacity_r78``
     - 7/8, 6.4 dB
     - 106,847
     - 186,982
     - 13,380
     - 76,108 to 186,982
   * - ``capacity_dss67``
     - DSS 6/7, 5.9 dB
     - 105,124
     - 180,212
     - 7,330
     - 69,594 to 180,212

The twins reach steady state 21,568 steps earlier (54,536 for rate 1/2 and 7/8, 48,026 for DSS)
and end at 165,410, 165,415 and 158,645 steps.

The threshold streams sit at the lowest Es/N0 of the specification's acquisition table. They were
meant to load the decoders near their capacity, and they do not. At those levels the Viterbi output
reaches the bit error rate at which the specification's operating points are set (2e-4), and
pass 1 corrects 0.16 to 0.31 bytes a codeword on average and 3 at most, with nothing
uncorrectable, so passes 2 and 3 see only zero syndromes. The capacity streams were added for that
reason. Their levels come from a model sweep in 0.1 dB steps on their own seeds, each the lowest
at which pass 1 still corrects 4 to 6 bytes a codeword on average. At 1.8 dB (rate 1/2) and 6.3 dB
(7/8) pass 1 left 38 and 43% uncorrectable, and DSS was not swept below 5.9 dB.

Correction load
---------------

From ``model/correction_load.txt`` (``python3 -m model.correction_load``), over the codewords of
steady state. No stream needs the erasure decode: pass 2 corrects every flagged codeword errors-only.

.. list-table:: Correction load per pass, three passes (model)
   :header-rows: 1

   * - stream
     - pass 1 bytes a codeword, mean / largest
     - pass 1 uncorrectable
     - flagged codewords (bytes) into pass 2
     - pass 2 bytes, mean / largest
     - pass 3 bytes
   * - ``threshold_r12``
     - 0.31 / 2
     - 0
     - 0
     - 0
     - 0
   * - ``threshold_r78``
     - 0.29 / 3
     - 0
     - 0
     - 0
     - 0
   * - ``threshold_dss67``
     - 0.16 / 2
     - 0
     - 0
     - 0
     - 0
   * - ``capacity_r12``
     - 5.69 / 8
     - 4 of 68 (5.9%)
     - 6 (41)
     - 0.41 / 6
     - 0
   * - ``capacity_r78``
     - 5.12 / 8
     - 10 of 68 (14.7%)
     - 8 (75)
     - 0.15 / 2
     - 0
   * - ``capacity_dss67``
     - 5.86 / 8
     - 16 of 95 (16.8%)
     - 17 (154)
     - 0.13 / 3
     - 0

At two passes the capacity twins leave 6 of 68, 8 of 68 and 17 of 95 codewords uncorrectable in
pass 1 (8.8, 11.8 and 17.9%), and pass 2 corrects every one of them. Every stream leaves the block
with no packet flagged in ``ts_error``.

Testbench runs and deadline
---------------------------

``make threshold-runs`` runs the sign-off testbench (``+test=multipass``) on each line of
``tests/bench_threshold.txt`` at 7.692 ns, with ``tb/deadline/rs_deadline.sv`` as a second top;
``make NUM_PASSES=2 threshold-runs`` runs the twins on the two-pass build. A run passes with BENCH
PASS, which includes the counters of every pass against the model, and DEADLINE PASS. Both lists
passed, 6 of 6 each, in 6 s and 4 s a run, and the landing checks now run them.

The monitor takes a codeword's last byte at the decoder's ``closing`` and its decision at
``done``, and measures the byte periods of that pass in between. It reports the margin to the
specification's 204 byte periods and to the fetch of the codeword's first word, which the buffer
makes at 407 - N byte periods after the last byte (203 for DVB-S, or 202 at an odd start), and
which is the real deadline (the RTL's own assertion on that fetch agrees with the monitor to the
clock, seen with a decoder held back by hand outside the project).

.. list-table:: Decision latency and smallest margin (byte periods), three passes
   :header-rows: 1

   * - stream
     - pass 1 latency
     - pass 2 latency
     - pass 3 latency
     - smallest margin to 204 (pass)
   * - ``threshold_r12``
     - 1 to 82
     - 1
     - 1
     - 122 (1)
   * - ``threshold_r78``
     - 1 to 83
     - 1
     - 1
     - 121 (1)
   * - ``threshold_dss67``
     - 1 to 67
     - 1
     - 1
     - 137 (1)
   * - ``capacity_r12``
     - 47 to 90
     - 1 to 87
     - 1
     - 114 (1), 117 (2)
   * - ``capacity_r78``
     - 1 to 90
     - 1 to 82
     - 1
     - 114 (1), 122 (2)
   * - ``capacity_dss67``
     - 40 to 76
     - 1 to 70
     - 1
     - 128 (1), 134 (2)

The twins give the same smallest margins: 114 in pass 1 and 117 in pass 2 (``capacity_r12_2pass``).
Over all twelve runs the smallest margins are 114 byte periods in pass 1, 117 in pass 2 and 203 in
pass 3 against 204, and one less against the fetch. The erasure decode, which these streams never
reach, is slower. The monitor run by hand on the sign-off bench's two multipass runs (the locked
erasure cases) gave 51 byte periods in pass 2 against 204 and 50 against the fetch, at both three
and two passes, the smallest margin seen anywhere.

The bad-input run, ``make threshold-runs-bad``, gives the first stream a limit of 1 byte period. It
ended with BENCH PASS and DEADLINE FAIL on 24 late decisions and no other fault, as it must. With
``THRESHOLD_BAD_LIMIT=81``, one under the largest latency of ``threshold_r12``, 4 decisions were
late and the target passed; with 82 the monitor passed and the target failed, so the limit is exact.

The monitor applies the 204 byte periods to DSS codewords too. The buffer of a DSS pass fetches a
codeword's first word 261 byte periods after its last byte (260 at an odd start), as the fetch
margins of the DSS streams show (185 to 260), so 204 is the stricter of the two there.

Not run or not covered
----------------------

- No stream reaches the erasure decode in steady state, so its power is not in the power runs.
- No codeword started at an odd buffer index, so the 202 case of the fetch deadline was not seen.
- The pin monitor compiles only for three passes, so the twins' pins were compared on the
  three-pass build at two active passes, not on the two-pass build.
- The monitor runs in the project's simulator only, not in Verilator.
