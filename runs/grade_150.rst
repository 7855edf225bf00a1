150 MHz grade: first build, path classes and closure
====================================================

The grade (``make GRADE=150``) is the 130 MHz block's RTL, constraints and flow with the core clock
at 6.667 ns, 60 ps of hold uncertainty, a 1.0 ns transition limit and 6.4 ns bounds, each read by the
SDC from the grade's settings. Every figure here is at the slow corner in func mode unless it says
otherwise. The class tables come from ``checks/path_classes.py`` on sign-off's timing table, and for
the placed databases on ``checks/endpoint_slacks.tcl`` (the flow's placement estimate, ideal clocks).

First build
-----------

The first run (commit 1db9e23 with its flow) stopped at scan stitching::

    Error: scan_stitch.tcl, 111 synchronizer stage u_reset_core.stage1$_DFF_PN0_ drives no second stage

Timing repair in global placement had put ``rebuffer13701`` (``sg13g2_buf_2``) on the wire from the
core reset synchronizer's first stage to its second, which the 130 MHz flow never did. A buffer
there only eats the synchronizer's resolution time, so the grade marks every first-stage net
dont_touch before placement (``sync_dont_touch``), and scan stitching lifts the mark while it joins
each first stage to its second. With that, the run went through to GDS at the first try::

    GLOBAL ROUTE adjustments Metal2 0.3 Metal3 0.4 Metal4 0.2 Metal5 0.15 leave 0 edges over
    GLOBAL ROUTE setup 0.591 ns, hold 0.055 ns, tns 0.000 ns
    GLOBAL ROUTE REPAIRED setup 0.481 ns, hold 0.101 ns, tns 0.000 ns
    figures: period_ns=6.667 setup_slack_ns=0.45694 hold_slack_ns=0.054468      (sign-off timing)

and its layout checks (``signoff run ... --only placement,macros,grid,routing,antenna,slack,clocks,
electrical,sdc,constrained,exceptions``) passed 11 of 11 in 1,471 s at 4 threads.

Path classes
------------

The table follows each class from the 130 MHz sign-off run (release 1.3) through the estimate at
6.667 ns (the specification's budget), the grade's global placement before its repairs, its placed
database after them, and sign-off on the grade as built (setup slack in ns; n/a where the table has
no endpoint of the class).

.. list-table::
   :header-rows: 1

   * - class
     - 130 MHz sign-off
     - estimate at 6.667 ns
     - global placement
     - placed, repaired
     - 150 MHz sign-off
   * - depuncture lag counters
     - +1.330
     - +0.305
     - +0.601
     - +0.854
     - +0.457
   * - ACS add-compare-select loop
     - +1.171
     - +0.146
     - +0.510
     - +0.692
     - +0.516
   * - node sync, depuncture and lock
     - +1.285
     - +0.260
     - +0.724
     - +0.735
     - +0.593
   * - delay line SRAM address and control
     - +0.862
     - -0.163
     - +1.653
     - +1.334
     - +0.734
   * - output
     - +2.141
     - +1.116
     - +1.395
     - +1.092
     - +0.756
   * - pass and bit error counters
     - +1.343
     - +0.318
     - +0.638
     - +0.779
     - +0.774
   * - Reed-Solomon decoders
     - +1.605
     - +0.580
     - +0.988
     - +0.875
     - +0.787
   * - pass framing
     - +1.790
     - +0.765
     - +1.410
     - +1.147
     - +0.824
   * - survivor bank writes
     - +1.472
     - +0.447
     - +0.525
     - +1.561
     - +0.869
   * - traceback and survivor registers
     - +2.046
     - +1.021
     - +0.363
     - +1.142
     - +1.125
   * - deinterleaver control
     - +1.545
     - +0.520
     - -0.736
     - +0.939
     - +1.148
   * - delay line control
     - +2.417
     - +1.392
     - -3.631
     - +1.175
     - +1.182
   * - survivor bank reads
     - +2.174
     - +1.149
     - +0.639
     - +0.638
     - +1.225
   * - codeword buffer SRAM reads
     - +2.223
     - +1.198
     - +0.612
     - +0.633
     - +1.227
   * - reinterleaver SRAM writes
     - +1.920
     - +0.895
     - +1.549
     - +1.474
     - +1.284
   * - stream outputs (3.5 ns)
     - +2.453
     - +1.428
     - +1.546
     - +1.444
     - +1.480
   * - Viterbi other
     - +2.620
     - +1.595
     - +1.748
     - +1.720
     - +1.557
   * - codeword buffer SRAM writes
     - +3.356
     - +2.331
     - +1.883
     - +2.423
     - +1.766
   * - feedback and pins
     - +2.293
     - +1.268
     - +1.572
     - +1.238
     - +1.769
   * - symbol inputs (3.1 ns)
     - +3.381
     - +2.356
     - +2.903
     - +2.788
     - +1.954
   * - sym_ready output (3.1 ns)
     - +3.406
     - +2.381
     - +2.006
     - +1.944
     - +2.035
   * - delay line SRAM write data
     - +2.608
     - +1.583
     - +3.246
     - +2.854
     - +2.329
   * - reset recovery (clk and pclk)
     - +3.334
     - +2.309
     - -2.270
     - +1.487
     - +2.507
   * - deinterleaver SRAM writes
     - +3.221
     - +2.196
     - +2.892
     - +3.574
     - +2.527
   * - other
     - +3.383
     - +2.358
     - +2.626
     - +2.597
     - +2.587
   * - crossings and asynchronous inputs
     - +5.128
     - +4.528
     - +5.335
     - +5.275
     - +5.059
   * - APB decode and registers (pclk)
     - +5.724
     - +5.724
     - +5.721
     - +5.432
     - +5.726
   * - reinterleaver SRAM reads (two cycles)
     - +8.568
     - +6.518
     - +5.644
     - +5.634
     - +6.498
   * - deinterleaver SRAM reads (two cycles)
     - +8.674
     - +6.624
     - +5.998
     - +5.997
     - +6.562
   * - delay line SRAM reads (two cycles)
     - +8.555
     - +6.505
     - +5.957
     - +5.956
     - +6.594

At global placement the timing-driven placer had only its own buffering: the delay line's control
(-3.631 ns, ``gen_delay[1]`` position logic), the reset recovery (-2.270 ns, the reset trees come
at detailed placement) and the deinterleaver's control (-0.736 ns) were short. Placement repair
(sizing, buffering, the reset trees) left every class at +0.63 ns or more with ideal clocks. The
delay line's address path, the one class that the budget estimated short (-0.163 ns), signs off at
+0.734 ns, and the ACS loop at +0.516 ns: the repair's sizing of the position-to-address logic and
of the compare and select cells covered both, so no fallback of the budget was used. The worst class
is now the depuncture lag counters (+0.457 ns, ``u_sync.u_search.rate[2]`` to
``gen_lag[1].lag_counter[2]``).

Cost of the repair
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 130 MHz base (release 1.3)
     - 150 MHz grade
   * - synthesized cells (area incl. macros, um2)
     - 73,029 (3,523,575)
     - 73,610 (3,528,053)
   * - placed cells (no decap, fill or macro)
     - 90,415
     - 92,799
   * - buffers / delay cells
     - 12,775 / 890
     - 14,232 / 804
   * - cell area (sign-off, um2)
     - 1,666,200
     - 1,685,300
   * - starting utilization
     - 57.84%
     - 57.91%
   * - hold buffers (share of cell area)
     - 0.765%
     - 0.816% (first build)

The grade costs 2,384 cells (+2.6%) and 19,100 um2 of cell area (+1.1%), mostly 1,457 more buffers.

Register arrival spread
-----------------------

Sign-off's clock table gives the register arrivals at the slow corner; the spread is the latest less
the earliest ``clk`` register (``checks/register_spread.py``, limit 0.287 ns):

.. list-table::
   :header-rows: 1

   * - tree
     - skew at the tree stage (tree builder)
     - spread at sign-off
     - setup
   * - 130 MHz base (release 1.3)
     - 166 ps
     - 0.177 ns
     - +0.862 ns
   * - grade, no option (first build and as released)
     - 151 ps
     - 0.279 ns (2.097 to 2.376 ns)
     - +0.457 ns
   * - grade, ``-max_skew 0.15``
     - 130 ps
     - 0.303 ns (2.291 to 2.594 ns)
     - +0.531 ns

The bounded tree was built tighter but ended wider, with the gated branches of the SRAM read
captures and the error counter about 0.3 ns later than in the base after the repairs and routing;
a bound of 0 built the same tree, and ``-may_skew 0 -useful_skew 0`` the same tree as no option. The
grade keeps the tree without options and passes the cap by 8 ps, which stays listed as a weakness.
The earliest registers (``u_counters.bytes``) and the latest (``gen_pass[3].u_pass.decisions``) are
small groups at the two ends; a tree that pulls them in was not tried.

Power and droop
---------------

Sign-off's power check first failed on the grade (``fail period/clk: the workload test=workload runs
clk at 7.692 ns, and the mode func signs it off at 6.667 ns``): the command runs the testbench at the
design file's first clock. The grade's sign-off now reads a copy of ``design.json`` with its own
period, which make writes into its build folder; the power of the first build was then 137.52 mW.
``make droop-margin`` on the grade (data cells slowed on top of the 5% OCV)::

    share  data cell late derate  worst setup slack (ns)
    0.000  1.0500  0.456
    0.080  1.1340  0.028
    0.100  1.1550  -0.079

which sets the grade's droop budget at 36 mV (specification, Decoupling capacitance).

Metal density
-------------

The kit's density deck (``make GRADE=150 density``: the kit's runner with ``--density_only`` at 2
threads) ran on the first build's GDS in 2,252 s (37.5 minutes), and the block's own figures are:

.. list-table::
   :header-rows: 1

   * - layer
     - density
     - kit's range
     - markers
   * - Activ
     - 35.21%
     - 35 to 55%
     - none
   * - GatPoly
     - 21.85%
     - 15% or more
     - none
   * - Metal1
     - 36.06%
     - 35 to 60%
     - none
   * - Metal2 / Metal3 / Metal4 / Metal5
     - 18.17% / 20.55% / 22.36% / 7.97%
     - 35 to 60%
     - Mn.j (global minimum) and MnFil.h (800 um windows under 25%): 35, 28, 20 and 35 windows
   * - TopMetal1 / TopMetal2
     - 5.74% / 0%
     - 25 to 70%
     - TM1.c, TM2.c (global minimum)

No maximum-density rule fails; Metal2 to TopMetal2 lie under their minimums before the chip's fill,
which the chip adds. ``checks/density_markers.py`` fails on a maximum-density marker; with the
Metal4 rule's description made a maximum in a copy of the report, it failed as it should. The same
run repeats on the released GDS in the release run.
