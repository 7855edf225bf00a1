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
   * - release 1.7, the router's default for inputs that turn together
     - +0.5 ps
     - -69.9 ps
   * - release 1.7, inputs timed one by one, as sign-off
     - +0.5 ps
     - -0.8 ps

The check's bad-input run (``make check-eco-correlation-bad``) shifts one endpoint by 30 ps, drops
one and cuts a line, and each copy fails.

Step 3: gates whose inputs switch together (release 1.7)
--------------------------------------------------------

On release 1.7's ECO (sign-off run of the ECO from a clean checkout of 1c2485e) the check failed on
two setup endpoints of the depuncture unit, which the changed lock and depuncture logic had brought
among the 20 worst at the slow corner::

    u_sync.u_depuncture.sym_ready$_DFF_PP0_/D     sign-off 1.229274  ECO 1.159382  -69.9 ps
    u_sync.u_depuncture.soft_y[1]$_DFFE_PP0P_/D   sign-off 1.453683  ECO 1.383987  -69.7 ps
    FAIL

Both paths start at the search's rate register (``u_sync.u_search.rate[0]``), not at a port. Timing
the same ECO database in the router's timer and sign-off's routed database in OpenROAD, each with
the ECO's SPEF and with sign-off's, gave 1.1594 and 1.2293 ns whichever SPEF was read, so the
parasitics were not the cause. The paths part at one gate: ``_106288_`` (``sg13g2_nor2_1``), whose
input A falls with a 0.549 ns slew behind ``_106286_`` while its input B falls behind the same rate
register. On the same input slew and load (6.2 fF) the router's timer read 0.321 ns from A to Y
rising and sign-off's 0.250 ns: by default the router's timer adds delay where the inputs of a gate
turn together (68 ps on this arc), and sign-off's timer does not. Sign-off's worst path to these
endpoints therefore runs through the gate beside it (``_106287_``) and reads 70 ps more slack.

The ECO stage and its target check now source the ECO timer hook of the tools' make include, which
turns that penalty off, so that the ECO repairs and reports by sign-off's reading. On the same
routed base the ECO's DEF is unchanged byte for byte, and against the same sign-off timing::

    setup at slow_1p08V_125C: largest difference -0.8 ps at u_sync.u_depuncture.sym_ready$_DFF_PP0_/D,
        mean difference -0.38 ps, mean size 0.43 ps over 20 endpoints
    hold at fast_1p32V_m40C: largest difference +0.5 ps, mean difference +0.15 ps over 20 endpoints
    PASS

The hold endpoints read the same with and without the penalty. The base's stages keep the
router's default, which reads such gates later than sign-off does (on the safe side for setup).

What is still apart
-------------------

Transitions are not part of the comparison. On trial 6 the ECO's timer read two nets over 1.0 ns in
its shift and free modes at the slow corner (``_091941_/A`` 1.09 ns, ``spare_s228_buf_41_1/A``
1.15 ns), where sign-off read 0.891 ns at worst on the same layout and SPEF. The func mode agrees.
We have not found the cause; the ECO judges those nets by its own figure, so it errs on the safe
side, and sign-off's electrical check is the judge of the limit.
