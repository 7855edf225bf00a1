Extraction and the ECO's timer against sign-off
===============================================

A metal-only fix has to be right the first time, so the ECO must time its changes as sign-off will.
Release 1.1.1's ECO read the flow's extraction with 2 ohm a via and one RC model for slow and fast,
which read up to 0.1 ns better than sign-off. We corrected it in two steps and compared the ECO's
timer with sign-off's on the 20 worst hold endpoints at the fast corner and the 20 worst setup
endpoints at the slow corner (func mode), with ``make check-eco-correlation`` (tolerance 20 ps).

Step 1: cut resistance and corner scale
---------------------------------------

Every stage now sets each cut layer to the technology LEF's resistance (20 ohm for Via1 to Via4, 22
for Cont, 4 and 2.2 for the top vias) after the platform's RC script, which gives 2 ohm. Extraction
writes one nominal SPEF and a slow and a fast copy with 1.12 and 0.88 times the capacitance, by the
unit in the header. The ECO times every round and its result on those copies.

On the ECO of the first metal-only trial (sign-off run ``eco_trial5``, electrical, slack and frozen
only), hold agreed but setup did not::

    hold at fast_1p32V_m40C: largest difference +5.1 ps, mean difference +3.37 ps over 20 endpoints
    setup at slow_1p08V_125C: largest difference -90.2 ps at u_sync.u_depuncture.sym_ready$_DFF_PP0_/D,
        mean difference -73.32 ps over 20 endpoints
    FAIL

The clock paths matched within 8 ps and every data stage was a few picoseconds slower in the flow.
A comparison of the two SPEFs of the same DEF, net by net, gave the cause: the layout tool's own
extraction gave 5.3% more capacitance (median of 92,336 nets; resistance within 0.4%).

Step 2: OpenROAD extracts from the DEF
--------------------------------------

Extraction now runs in an OpenROAD session of its own on the stage's DEF (``flow/extract.tcl``),
with the same rules, cut resistance and corner scale, and its SPEF matches sign-off's net for net
(capacitance and resistance ratios 1.0000). The finish stage writes ``6_final_slow.spef`` and
``6_final_fast.spef`` this way, the layout checks and the hand-off read them, and the ECO extracts so
before its first round, after every round and at the end (about 45 s each). On the ECO of trial 6
(sign-off run ``eco_trial7``)::

    hold at fast_1p32V_m40C: largest difference +0.3 ps, mean difference +0.11 ps over 20 endpoints
    setup at slow_1p08V_125C: largest difference -1.3 ps, mean difference -0.64 ps over 20 endpoints
    PASS

.. list-table:: ECO timer against sign-off, 20 worst endpoints each
   :header-rows: 1

   * - extraction
     - hold at fast, worst difference
     - setup at slow, worst difference
   * - release 1.1.1 (2 ohm, one model)
     - not measured
     - not measured, up to about 100 ps by the earlier records
   * - LEF cut resistance, corner scale
     - +5.1 ps
     - -90.2 ps
   * - OpenROAD from the DEF, as sign-off
     - +0.3 ps
     - -1.3 ps

The check's bad-input run (``make check-eco-correlation-bad``) shifts one endpoint by 30 ps, drops
one and cuts a line, and each copy fails.

What is still apart
-------------------

Transitions are not part of the comparison. On trial 6 the ECO's timer read two nets over 1.0 ns in
its shift and free modes at the slow corner (``_091941_/A`` 1.09 ns, ``spare_s228_buf_41_1/A``
1.15 ns), where sign-off read 0.891 ns at worst on the same layout and SPEF. The func mode agrees.
We have not found the cause; the ECO judges those nets by its own figure, so it errs on the safe
side, and sign-off's electrical check is the judge of the limit.
