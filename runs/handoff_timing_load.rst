Timing models: the derivative's early APB outputs
=================================================

Release 1.5's comparison of the hand-off timing models with OpenSTA on the flat routed layout
failed one arc of the two-pass derivative: at the slow corner the model's early clock-to-output of
``apb_rdata[17]`` read 10.1 ps before OpenSTA's, against a 10 ps bound. The worst arc of each APB
and ``irq`` output read 3.4 to 10.1 ps early, 9 of the 34 by 8 ps or more.

Cause
-----

The models are right and the comparison read them wrongly. Each output pin of a model carries the
block's own output net as its ``capacitance``, and the load axis of its clock-to-output tables
includes that net. A timer that reads the model adds the pin's capacitance to the chip's load and
looks the table up at the sum. ``checks/handoff_timing.py`` looked it up at the SDC's 20 fF alone.

For ``apb_rdata[17]`` the pin gives 7.8 fF (``capacitance : 0.0078``), which is the extracted net
from the ``sg13g2_buf_4`` output buffer to the pin (0.00700303 in units of 1.12 pF in the sign-off
SPEF), and the table's axis starts there. OpenSTA, reading the model in a wrapper with a 20 fF load,
puts 27.8 fF on the net.

.. list-table:: ``apb_rdata[17]``, derivative, slow corner (ns)
   :header-rows: 1

   * - arc
     - model as OpenSTA reads it
     - sign-off (flat)
     - comparison at 20 fF
   * - early rise
     - 1.4687
     - 1.4689
     - 1.459 (-10.1 ps)
   * - early fall
     - 1.4173
     - 1.4175
     -
   * - late rise
     - 1.6249
     - 1.6236
     -
   * - late fall
     - 1.5683
     - 1.5668
     -

Over the 256 output arcs of the derivative's and the base's slow models, slope times pin
capacitance predicts the reported difference within -1.4 to +2.7 ps. Only the derivative crossed
the bound because its APB and ``irq`` output nets are the longest (2.5 to 7.8 fF against 1.3 to
5.3 fF on the base), and the error shrinks at the faster corners (-6.1 ps typical, -3.7 ps fast).
Clock latency, reference pin, clock slew, CRPR, parasitics and the path itself agree once the load
is right.

Fix
---

The comparison now reads each clock-to-output arc at the SDC's load plus the model pin's
capacitance. The views themselves are unchanged. On release 1.5's hand-off tables:

.. list-table:: Model arcs beyond 10 ps, and the worst clock-to-output difference
   :header-rows: 1

   * - configuration
     - before
     - after
   * - two-pass derivative (1,560 arcs)
     - 1, -10.1 ps
     - 0, +2.7 / -1.3 ps
   * - base and ECO (3,120 arcs)
     - 0, -7.3 ps
     - 0, +2.0 / -1.4 ps
   * - 150 MHz grade (1,560 arcs)
     - 0, -7.4 ps
     - 0, +2.1 / -1.2 ps

The bad-input run still fails the 50 ps shift of ``sym_valid``, and a copy of the derivative's slow
model with its output pin capacitances set to zero brings the 10.1 ps miss back, so the new term is
what the result rests on. The table above comes from the committed check, run again on release
1.5's views and sign-off runs of all four configurations (``make check-handoff-timing`` and
``check-handoff-timing-bad`` with ``HANDOFF_TIMING_BUILD`` at the release build), and each
bad-input run caught the shifted arc. Release 1.6 changes no layout, so its views are the same.

A chip timer that leaves a macro's output pin capacitance out of the net load would read these
models up to about 11 ps early at slow. OpenSTA counts it. The earlier records' remark that the
slow model leaves setup up to 9.6 ps optimistic does not hold for a timer that reads the pin
capacitance.
