Two-pass derivative: first build, tree and decaps
================================================

The derivative (``make NUM_PASSES=2``) is the block's RTL at two passes, on its own outline of
2360.0 x 1579.5 um with the arrangement of ``flow/floorplan_passes_2.tcl``, 60 ps of hold uncertainty
and a 1.0 ns transition limit. Figures are at the slow corner in func mode unless they say
otherwise. The layout runs take 4 threads.

First build
-----------

The first run (commit b35b4ee, with a provisional decap table of zero need kept in the build folder,
since the derivative's own table needs a routed build and its power run) reached GDS in about two
minutes from synthesis, with nothing to mend on the way but two scripts that still counted three
passes (spares expected six array channels, the floorplan check wanted the reinterleaver R0)::

    FLOORPLAN cells 848315 um2, macros 1268546 um2, core 2340.00 x 1559.50 um, aspect 1.500, utilization 58.01%
    FLOORPLAN pass 1 array gen_pass[1].u_pass.u_viterbi.* 10788 cells 179577 um2 in 784.5 x 442.3 um, bank channels 30.4 um
    GLOBAL ROUTE adjustments Metal2 0.3 Metal3 0.4 Metal4 0.2 Metal5 0.15 leave 0 edges over
    [INFO DRT-0199]   Number of violations = 0.

Sign-off's layout and timing groups with power, IR, bench and goals (17 checks, ``--only``, run
``muscari_fec_2pass.first``) passed every one. Every path class had over 1.4 ns of setup slack at
130 MHz, so no class needed a fix:

.. list-table:: Worst setup slack by class, first build (ns)
   :header-rows: 1

   * - class
     - slack
   * - ACS add-compare-select loop
     - +1.463
   * - depuncture lag counters
     - +1.479
   * - node sync, depuncture and lock
     - +1.529
   * - pass and bit error counters
     - +1.550
   * - survivor bank writes
     - +1.658
   * - Reed-Solomon decoders
     - +1.719
   * - deinterleaver control
     - +1.818
   * - delay line SRAM address and control
     - +2.221
   * - feedback and pins
     - +2.714
   * - reset recovery
     - +4.078

The one target missed was the register arrival spread (``check-register-spread``)::

    FAIL .../timing/func/slow_1p08V_125C/sta.tsv: 9045 clk registers, 1.944 to 2.244 ns, spread 0.300 ns (limit 0.287)
         earliest u_sync.u_lock.hits[3][3]$_DFFE_PP0P_/CLK, latest gen_pass[2].u_pass.u_rs.write_index[2]$_DFFE_PP0P_/CLK

Clock tree
----------

The arrivals did not follow distance from the root alone: 200 um bins held registers up to 0.28 ns
apart. The late ones sat at the south-east foot (pass 2's deinterleaver and bank B read strip,
delay segment 4 and pass 2's decoder), behind eleven tree buffers, three of which stood within
60 um of each other. The early ones lay in the channel between the columns near the root, behind
eight. The tree builder had reported 138 ps of skew on its placement estimate, so the rest came
with the routed wires. We bounded the builder's skew and judged each bound at the tree stage, on
the register arrivals over the global routes that the leaf sizing reports:

.. list-table:: Skew bound of the tree builder (tree stage, global routes; sign-off)
   :header-rows: 1

   * - bound
     - builder's skew
     - register arrivals, tree stage
     - sign-off spread
   * - none (first build)
     - 138 ps
     - 2.078 to 2.344 ns (0.266)
     - 0.300 ns
   * - 110 ps
     - 138 ps, the same tree
     - 2.078 to 2.344 ns
     - not run
   * - 80 ps
     - 138 ps, the same tree
     - 2.078 to 2.344 ns
     - not run
   * - 50 ps
     - 100 ps
     - 2.011 to 2.212 ns (0.201)
     - 0.207 ns

At every bound the builder reported that the reserve it keeps for routing (111 to 115 ps, CTS-0911)
took up the whole bound. At 80 and 110 ps it built the first tree again; at 50 ps it built a
different one, with 1,035 leaves instead of 904. We did not find out why the builder changes its
tree only below its reserve, so the bound is an observed setting, not a derived one. The derivative keeps 50 ps (``tree_max_skew`` in ``flow/passes_2.tcl``). Run
``muscari_fec_2pass.second`` (commit 5e68f20):

.. list-table:: Before and after the skew bound (sign-off)
   :header-rows: 1

   * - figure
     - first build
     - 50 ps bound
   * - register arrivals, slow
     - 1.944 to 2.244 ns
     - 1.897 to 2.104 ns
   * - spread (limit 0.287 ns)
     - 0.300 ns
     - 0.207 ns
   * - setup, func slow
     - +1.463 ns
     - +1.296 ns
   * - hold, fast, 60 ps
     - +0.072 ns
     - +0.055 ns
   * - hold buffers
     - 766, 0.685% of cell area
     - 1,097, 0.924%
   * - clock tree and gates power
     - 12.78 mW
     - 13.85 mW
   * - power at the workload
     - 79.36 mW
     - 80.53 mW
   * - cells placed
     - 60,284
     - 60,854

Decaps
------

With the tree settled, ``make NUM_PASSES=2 droop-margin`` on the second build gave the budget::

    share  data cell late derate  worst setup slack (ns)
    0.000  1.0500  1.462
    0.124  1.1802  0.769
    0.200  1.2600  0.345
    0.240  1.3020  0.121
    0.280  1.3440  -0.102

A 24% slowdown is what 95 mV of droop does to the FO4 chain of the block's budget, so the
derivative's budget is 95 mV. ``make NUM_PASSES=2 decap-plan`` wrote ``flow/decap_demand_2pass.csv``
from run ``muscari_fec_2pass.second``'s power (commit 2f5ea7a). The rebuilt decap stage placed
60,558 cells, 1.90 nF of a 2.17 nF need, in 136 short tiles of 384; by region::

    SRAM wrapper          tiles  38 need  326 cap  126 placed  126 short 35
    macro                 tiles 118 need   21 cap   24 placed   21 short  7
    ACS array             tiles  85 need 1187 cap  656 placed  656 short 69
    logic                 tiles 129 need  559 cap 1351 placed 1011 short 20
    survivor write strip  tiles  14 need   76 cap   86 placed   86 short  5

Setup, hold and the tree did not change with the decaps (+1.296 ns and +0.055 ns in the flow).

Pin order
---------

The independent review (design review D1) found the pins on the right sides but not in the released
order: the pin placer had ordered every edge by wire length, and the floorplan check looked at sides
only. The derivative now places each edge as ordered groups in the order of release 1.4's base
layout (``flow/released_pin_order.csv``), and ``checks/floorplan.py`` compares the order for the base
and the derivative::

    pass pins in the released order on all four edges (148 pins)

The same check on release 1.4's 150 MHz grade fails on every edge (it was released with the pin
placer's own order), which is its bad-input run::

    FAIL east edge: pin 1 of 11 is ts_data[0], the released order has ts_data[3]
    FAIL north edge: pin 11 of 91 is apb_prot[0], the released order has presetn

Placed in the released order, the grade's global route left one edge over capacity (capacity 9,
usage 10, vertical) at the south-west corner of pass 3's bank B. That was one attempt; the grade
stays as released and its integration notes are corrected (design review D14).

With the released order the derivative's layout changed (the symbol pins moved down to y = 1090 um
and the south pins into two groups around ``clk``), and with it timing and the tree:

.. list-table:: Before and after the released pin order (flow's figures, slow corner)
   :header-rows: 1

   * - figure
     - 50 ps bound, placer's order
     - released order
   * - setup after routing
     - +1.296 ns
     - +1.404 ns
   * - hold after routing
     - +0.055 ns
     - +0.053 ns
   * - register arrivals at the tree stage, global routes
     - 2.011 to 2.212 ns
     - 2.132 to 2.315 ns
   * - setup with data cells 24% slower (``droop-margin``)
     - -0.091 ns (review's run)
     - +0.062 ns

The review's run (D2) had shown that on the bounded tree the 95 mV budget no longer held. On the
layout with the released order it holds again (+0.062 ns at 24%, +0.175 ns at 22%), so the budget
stays at 95 mV, and the demand table was written again from that layout's power run
(``muscari_fec_2pass.fourth``, 81.10 mW): 2.19 nF of need, 61,958 decaps placed (1.95 nF), 143 short
tiles of 384 that miss 0.91 nF between them.

Sign-off run
------------

The whole sign-off run on the final layout (commit 67471dd, ``make NUM_PASSES=2 signoff-run`` at 8
threads, 29 minutes) passed 29 checks and failed one: ``record``, since ``runs/signoff.csv`` had no
row for the derivative yet (the release run records it)::

    figures: bench_decoded_mbps=130.01 synth_cells=48654 die_area_um2=3.7276e+06 cell_area_um2=1.1131e+06
      power_mw=81.097 period_ns=7.692 setup_slack_ns=1.4046 hold_slack_ns=0.054406 die_aspect=1.4941
    SIGNOFF FAIL muscari_fec_2pass (not signed off): 29 passed; failed: record

.. list-table:: The derivative's sign-off figures against the 130 MHz base (release 1.4)
   :header-rows: 1

   * - figure
     - two-pass derivative
     - 130 MHz base
   * - setup, func, slow / typical / fast
     - +1.405 / +2.920 / +3.297 ns
     - +0.862 / +3.178 / +3.608 ns
   * - setup, shift, slow / typical / fast
     - +2.397 / +4.201 / +5.197 ns
     - +5.128 / +5.918 / +6.346 ns
   * - hold, func and shift, slow / typical / fast
     - +0.163 / +0.093 / +0.054 ns at 60 ps
     - +0.092 / +0.071 / +0.046 ns at 40 ps
   * - register arrivals at slow, spread
     - 2.006 to 2.193 ns, 0.188 ns
     - 2.27 to 2.44 ns, 0.177 ns
   * - hold buffers
     - 1,679 cells, 1.488% of cell area
     - 1,314 cells, 0.765%
   * - power at the workload
     - 81.10 mW (clock tree 14.03, SRAMs 19.00)
     - 120.13 mW
   * - static IR drop
     - 2.01 mV (0.17%)
     - 1.45 mV (0.12%)
   * - cells synthesized, placed
     - 48,654, 61,139
     - 73,007, 90,415
   * - cell area
     - 1,113,091 um2
     - 1,666,200 um2
   * - SRAMs, die area
     - 13, 3,727,620 um2
     - 22, 6,206,233 um2
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

``check-register-spread`` passed (0.188 ns), ``check-current-density`` passed with its bad-input
run (worst 35.1% of the LEF's limit, Metal1 in cell pins; vias 2.6%; a TopMetal1 strap collects at
most 3.07 mA, 1.40 mA/um against 15 if fed from one end), and the floorplan, clock tree, layout,
four-state netlist, equivalence and scan shift checks passed on the same layout.

Hold buffers rose from 1,097 to 1,679 with the released pin order. We did not look into why; the
share stays under the 2% limit.

Two make runs on one build folder
---------------------------------

The whole DRC deck and the density deck were started with make on the derivative's build folder
while the sign-off run's make was still going. Two of the three makes then rewrote the synthesis
stamp at the same moment: one failed (``mv: cannot stat .../stamps/synth.new``), and another,
finding the stamp newer than the netlist, rebuilt the whole layout from synthesis in two minutes
while the sign-off run read it. The flow repeats exactly at a fixed thread count, so the layout came
out the same (the base and the grade were shown to rebuild byte-equal), but the stamps are not safe
against two makes at once on one build folder. The DRC deck was started again on its own.

Hand-off
--------

``make handoff-derivative`` on the same build wrote the derivative's views (37 of 37 items, the
handed-off SDC within 0.195 ps of the project's in every mode and corner, the raised input delay of
the bad-input run found at both corners). ``make NUM_PASSES=2 check-handoff-timing`` then compared the
timing models with OpenSTA on sign-off's parasitics and failed on one arc of 1,560::

    2pass slow    early apb_rdata[17]  pclk rise model   1.459 sign-off   1.469 diff   -10.1 ps, left -10.1 ps  FAIL
    FAIL 1 of 1560 arcs unexplained beyond 10 ps

Every APB output of the slow model reads 8 to 10 ps earlier than OpenSTA, late and early arcs alike
(``irq`` -9.8 ps, ``apb_rdata[27]`` -9.2 ps), with no share from extraction or derates. The slow
model's timer differs from OpenSTA by that much on the ``pclk`` tree or the output stage; we did not
trace which. Reading early is safe for the chip's hold checks on the early arcs and leaves its setup
checks up to 9.6 ps optimistic on the late ones. The bad-input run (``sym_valid`` setup 50 ps late) failed
as it should. The miss stays listed.

Release 1.6 found the worst arc of each APB and ``irq`` output 3.4 to 10.1 ps early (9 of 34 by 8 ps
or more), not 8 to 10 ps for every output as written above, and traced the miss to the comparison, which read the output arcs at the 20 fF load alone, where
a timer adds the model pin's own capacitance (the block's output net, 7.8 fF on ``apb_rdata[17]``).
Read that way the model is within 2.7 ps of sign-off on every arc and is not optimistic (record:
Timing models: the derivative's early APB outputs).

Landing checks
--------------

``make ci`` on a clean clone of 9f254da passed 29 of 29 in 2,724 s (45 minutes), three streams side
by side, with the derivative's sign-off run, its DRC deck and density run and the release run's
first steps on the machine at the same time.

