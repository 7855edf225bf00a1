Power, IR drop and decaps at a channel with errors
==================================================

Sign-off measures power on the workload run, which lasts 782.8 us at 130 MHz and holds the lock,
the filling of the delay lines and a short idle tail, so passes 2 and 3 decode for only part of it.
We measured each configuration's routed layout with the activity of a stream with errors, in
sustained decode. ``make threshold-power`` writes a sign-off configuration that differs from the
configuration's own only in ``[power]`` (the stream's testbench run, the corner and the window),
runs sign-off's power and drop checks on it, and splits the power by class with
``checks/power_classes.py --blocks``. ``make threshold-grid`` then runs the current-density check and
the decap plan at that activity, and compares the plan's need per tile with what the layout placed
(``checks/decap_shortfall.py``). The layouts are release 1.5's (the base, the grade and the
derivative from the main build, whose routed DEFs equal the release run's, and the ECO from the
release build). The activity comes from a simulation without cell delays, so glitch power is left
out, as in sign-off.

The window runs from 2,000 steps after the last pass's first codeword to the stream's last step,
taking one step a clock from time zero. The reset and the register writes take about 150 clocks
before step zero, so the window opens and closes about 150 clocks before those steps' real times,
inside steady state at both ends. One step a clock holds for the rate 1/2 and 7/8 streams, which
run with no idle cycles and no back-pressure (186,978 steps in about 191,600 clocks with the tail).
The DSS runs take about 6,500 clocks more than that, so their steps lag the clock by up to that
much, which the 2,000-step margin alone would not cover; the DSS runs below opened their window at
step 78,104, 8,510 steps after their steady state starts, so they stay inside it.

Choice of stream
----------------

Each stream was run once on the base at the typical corner, with the window open to the end of the
run. That takes in about 35 us of idle tail after the stream (4,000 clocks of waiting and the
counter reads), the same for all six, so the ranking holds while the figures sit a little low.

.. list-table:: Base, typical corner, steady state with the run's tail (mW)
   :header-rows: 1

   * - stream
     - power
   * - ``threshold_r12``
     - 134.01
   * - ``threshold_r78``
     - 132.27
   * - ``threshold_dss67``
     - 132.84
   * - ``capacity_r12``
     - 135.64
   * - ``capacity_r78``
     - 133.75
   * - ``capacity_dss67``
     - 134.61

``capacity_r12`` draws the most. At rate 1/2 every symbol carries two coded bits, with no punctured
position, so the branch metrics and the add-compare-select array change most, and its pass 1 decoder
corrects the most bytes. The capacity streams draw 1.4 to 1.8 mW more than the threshold streams of
the same rate. All further runs use ``capacity_r12`` (``capacity_r12_2pass`` on the derivative),
with the window closed at the stream's end.

Power by configuration
----------------------

.. list-table:: Power at the typical corner (mW)
   :header-rows: 1

   * - configuration
     - workload (sign-off)
     - ``capacity_r12``, steady state
     - limit
     - excess
   * - ``muscari_fec``
     - 120.13
     - 141.38
     - 139.5
     - +1.88
   * - ``muscari_fec_eco``
     - 120.14
     - 141.39
     - 139.5
     - +1.89
   * - ``muscari_fec_150``
     - 137.52
     - 162.18
     - 161.0
     - +1.18
   * - ``muscari_fec_2pass``
     - 81.10
     - 91.72
     - 91.0
     - +0.72

Every configuration exceeds its power limit in sustained decode of this stream, by 0.7 to 1.4%
(base 1.35%, ECO 1.36%, grade 0.73%, derivative 0.79%).
The limits stay measured on the locked workload by sign-off, so this is a finding for the chip's
power budget and not a sign-off miss. No power recovery was started.

Cause by class
--------------

The excess is mostly not the errors. We also ran the workload itself with a window over its own
steady state (steps 78,104 to 96,000, 137.7 us, base, typical; the stream ends at step 97,218, and
the window closes before it to stay clear of the tail). A first run of that window left open to the
end of the run gave 112.71 mW, which shows how much the idle tail weighs in a short window. The
split below takes the sign-off workload, that steady window and ``capacity_r12`` in turn.

.. list-table:: Base, typical corner, by class (mW)
   :header-rows: 1

   * - class
     - workload, whole run (sign-off)
     - workload, steady state
     - ``capacity_r12``, steady state
   * - add-compare-select arrays
     - 38.39
     - 49.04
     - 48.67
   * - survivor memory
     - 8.12
     - 9.85
     - 9.83
   * - Reed-Solomon decoders
     - 3.71
     - 4.24
     - 5.87
   * - deinterleavers and delay lines
     - 9.57
     - 10.92
     - 10.91
   * - SRAMs
     - 30.54
     - 33.87
     - 34.11
   * - clock tree
     - 20.06
     - 20.76
     - 21.33
   * - the rest
     - 9.75
     - 10.56
     - 10.66
   * - total
     - 120.13
     - 139.24
     - 141.38

- Steady state against the whole run, +19.1 mW. In the workload run passes 2 and 3 start only after
  the delay lines fill (step 54,536 and 76,104 at three passes), so for most of the run their
  Viterbi decoders are gated off. With every pass decoding, the arrays rise by 10.7 mW, the SRAMs by
  3.3 mW and the survivor memory, delay lines and the rest by 3.9 mW. A clean stream in sustained
  decode already draws 139.24 mW, 0.26 mW under the base's limit.
- Errors against the workload's steady state, +2.1 mW. The Reed-Solomon decoders add 1.6 mW (their
  datapath and gated clocks run for 47 to 90 byte periods a codeword in pass 1), and the clock tree
  0.6 mW. The arrays draw 0.4 mW less, which we did not trace. The two runs also differ in their
  data (4.0 dB and seed 101 against 1.9 dB and seed 504; the workload has channel bit errors but no
  byte error at the decoders) and in their windows (17,896 against 108,874 steps), so the 2.1 mW is
  not the errors alone.

.. list-table:: ``capacity_r12`` by class against each configuration's sign-off workload, typical corner (mW)
   :header-rows: 1

   * - class
     - base
     - ECO
     - 150 MHz grade
     - two-pass derivative
   * - add-compare-select arrays
     - 38.39 to 48.67
     - 38.39 to 48.68
     - 44.34 to 56.20
     - 27.46 to 31.56
   * - survivor memory
     - 8.12 to 9.83
     - 8.12 to 9.83
     - 9.42 to 11.39
     - 6.27 to 6.99
   * - Reed-Solomon decoders
     - 3.71 to 5.87
     - 3.71 to 5.87
     - 4.32 to 6.82
     - 2.52 to 4.40
   * - deinterleavers and delay lines
     - 9.57 to 10.91
     - 9.57 to 10.91
     - 11.13 to 12.73
     - 5.24 to 5.70
   * - SRAMs
     - 30.54 to 34.11
     - 30.54 to 34.11
     - 35.18 to 39.35
     - 19.00 to 20.89
   * - clock tree
     - 20.06 to 21.33
     - 20.06 to 21.34
     - 21.88 to 23.33
     - 13.65 to 14.72
   * - the rest
     - 9.75 to 10.66
     - 9.75 to 10.67
     - 11.25 to 12.36
     - 6.96 to 7.45
   * - total
     - 120.13 to 141.38
     - 120.14 to 141.39
     - 137.52 to 162.18
     - 81.10 to 91.72

The grade and the derivative rise in the same classes. The derivative's workload run has one delay
line to fill before its last pass decodes, so more of that run is steady state and its rise is
smaller (13% against 18%). The classes come from the instance names. Every combinational gate lost
its name in synthesis, so 23.3 mW of the base's 141.38 (16%, and 27% of what lies outside the SRAMs
and the clock tree) is placed by a rule: a gate takes the unit of the net that it drives, where that
net has a hierarchical name, or else the unit of most of its load pins. The rule counts pins, not
power, and a net that crosses units carries one unit's name, so a class can be off by a share of
that 23.3 mW. The 0.4 mW fall of the arrays lies within it.

High-current corner
-------------------

The supply current is power over supply voltage. Dynamic power grows with the square of the supply
and the fast corner's Liberty gives the most internal energy, while leakage is under 0.3% of the
total at every corner (0.15 mW slow, 0.11 mW typical, 0.38 mW fast), so the fast corner (1.32 V,
-40 C) draws the most current of the kit's three. The base on ``threshold_r12`` shows it (average
current over the window):

.. list-table:: Base, ``threshold_r12``, by corner
   :header-rows: 1

   * - corner
     - power
     - supply
     - current
   * - slow, 1.08 V, 125 C
     - 111.22 mW (leakage 0.15 mW)
     - 1.08 V
     - 103.0 mA
   * - typical, 1.20 V, 25 C
     - 134.01 mW
     - 1.20 V
     - 111.7 mA
   * - fast, 1.32 V, -40 C
     - 169.89 mW
     - 1.32 V
     - 128.7 mA

.. list-table:: Power at the fast corner (mW, and mA at 1.32 V)
   :header-rows: 1

   * - configuration
     - workload, whole run
     - ``capacity_r12``, steady state
   * - ``muscari_fec``
     - 152.43 (115.5 mA)
     - 179.26 (135.8 mA)
   * - ``muscari_fec_eco``
     - 152.45 (115.5 mA)
     - 179.28 (135.8 mA)
   * - ``muscari_fec_150``
     - 174.49 (132.2 mA)
     - 205.63 (155.8 mA)
   * - ``muscari_fec_2pass``
     - 102.58 (77.7 mA)
     - 115.92 (87.8 mA)

Static IR drop and current density
----------------------------------

Sign-off's drop check ran on each of these activities (static, ideal supplies on the TopMetal1 pin
shapes, limit 3% a rail). The current-density check reads its per-segment currents against the
technology LEF's limits.

.. list-table:: ``capacity_r12``: worst static drop (VDD / VSS) and worst current density
   :header-rows: 1

   * - configuration
     - drop, typical
     - drop, fast
     - current density, fast (worst layer)
   * - ``muscari_fec``
     - 0.137% (1.64 mV) / 0.097%
     - 0.136% (1.80 mV) / 0.096%
     - Metal1 in cell pins 31.1%, vias 3.3%
   * - ``muscari_fec_eco``
     - 0.137% (1.64 mV) / 0.097%
     - 0.136% (1.80 mV) / 0.096%
     - Metal1 in cell pins 31.1%, vias 3.3%
   * - ``muscari_fec_150``
     - 0.189% (2.27 mV) / 0.104%
     - 0.192% (2.54 mV) / 0.105%
     - Metal1 in cell pins 25.8%, vias 4.1%
   * - ``muscari_fec_2pass``
     - 0.180% (2.16 mV) / 0.085%
     - 0.180% (2.38 mV) / 0.086%
     - Metal1 in cell pins 38.7%, vias 3.0%

At the typical corner the worst layers read 29.0% (base and ECO), 23.3% (grade) and 35.6%
(derivative). The workload at the fast corner gives 0.120% (base and ECO), 0.180% (grade) and
0.168% (derivative) on VDD, and 30.5%, 24.6% and 38.2% at the worst layer.
Drop and current density stay far inside their limits at this activity, so the grid was not
changed.

Decaps
------

The decap plan (``flow/decap_plan.py``, the typical corner's per-instance power, each
configuration's clock and droop budget) was run again at ``capacity_r12``'s activity on each layout.
The tables are committed beside this record as ``runs/decap_demand_capacity_*.csv``; the flow still
reads the workload's tables. Left to the chip is the sum over tiles of the need that the decaps
placed in that tile do not meet.

.. list-table:: Decap need and what is left to the chip (nF, estimates)
   :header-rows: 1

   * - configuration, droop budget
     - placed
     - need, workload
     - left, workload
     - need, ``capacity_r12``
     - left, ``capacity_r12``
   * - base and ECO, 54 mV
     - 3.74
     - 5.94
     - 3.11
     - 6.89
     - 3.93
   * - 150 MHz grade, 36 mV
     - 3.64
     - 8.41
     - 5.36
     - 9.74
     - 6.61
   * - two-pass derivative, 95 mV
     - 1.95
     - 2.19
     - 0.91
     - 2.47
     - 1.11

By region on the base at ``capacity_r12`` the ACS arrays leave 2.26 nF, the logic 0.76 nF, the SRAM
wrappers 0.54 nF, the survivor write strips 0.29 nF and the tiles under macros 0.08 nF. Earlier
documents gave the 130 MHz shortfall as 2.2 nF, the difference of the totals; counted tile by tile,
as here, the workload already leaves 3.11 nF. The decap plan's header line reads "from the
workload's per-instance power" for these tables too, and the source named after it is the stream.

Checks seen to fail
-------------------

- ``checks/activity_config.py`` refuses a configuration without a design file, a window that ends
  before it starts and a configuration with no ``def`` line to replace (each exit 1).
- ``checks/decap_shortfall.py`` refuses a demand table of another layout (the base's table against
  the derivative's tiles: 267 tiles only in the demand, exit 1).
- ``checks/power_classes.py`` refuses an empty power report (exit 1).
- An early configuration had the SRAM Liberty paths edited by mistake and the power check failed on
  the missing file; a second had ``[power]`` after the last table and a relative include, which
  sign-off read relative to the configuration's folder and failed on. The script now writes
  ``[power]`` before the first table and the include as an absolute path.

Not run
-------

- The workload's steady window was run on the base only, at the typical corner. The slow and
  typical comparison of corners was run on the base and ``threshold_r12`` only, and a fast corner at
  high temperature is not among the kit's corners and was not run. The figures are averages over
  the window; peak current was not estimated.
- Streams other than ``capacity_r12`` ran on the base only.
- The runs used 2 or 3 threads each (``ACTIVITY_THREADS``, 4 by default).
- The erasure decode is not in any of these activities (see the streams record).
- The decap plan was not rerun at the fast corner; its method uses the typical corner's charge.
