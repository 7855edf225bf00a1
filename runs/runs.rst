Runs
====

Placement figures are at the slow corner with ideal clocks, 5% derates and 230 ps of setup
uncertainty, with scan flops and clock gates in place. Hold, overflow and DRC have no figure before
the clock tree and routing. Area is cells and macros as placed. From the clock tree on, WNS and hold
are the worst of all groups over the slow and fast corners, estimated up to global routing and
extracted with the flow's nominal rules after routing. Sign-off rows give the command's own figures.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - synthesis, 3 passes
     - synthesis
     - (estimate +0.04)
     -
     -
     -
     -
     - 3,526,225
     - Synthesis size at three and two passes
   * - synthesis, 2 passes
     - synthesis
     - (estimate +0.008)
     -
     -
     -
     -
     - 2,114,015
     - Synthesis size at three and two passes
   * - grid with Metal5 over the rows
     - power grid (failed)
     -
     -
     -
     -
     -
     -
     - Metal5 straps over the rows
   * - placement 1, register groups only
     - detailed placement
     - -0.785
     - -29.9
     -
     -
     -
     -
     - Placed timing
   * - placement 2, unit groups and wrapper strips
     - detailed placement
     - -10.85
     - -1333
     -
     -
     -
     -
     - Placed timing
   * - placement 3, timing-driven global placement
     - detailed placement
     - +0.196
     - 0
     -
     -
     -
     -
     - Placed timing; SRAM output capacitance limit
   * - placement 4, kit SRAM views
     - detailed placement
     - -2.885
     - -297
     -
     -
     -
     -
     - Placed timing
   * - placement 5, reset trees
     - detailed placement
     - +0.113
     - 0
     -
     -
     -
     - 3,841,085
     - Placed timing
   * - placement 5, rerun
     - detailed placement
     - -1.087
     - -1.09
     -
     -
     -
     -
     - Placed timing
   * - placement 6, regions dropped before repair
     - detailed placement
     - +1.120
     - 0
     -
     -
     -
     - 3,829,592
     - Placed timing
   * - early sign-off on placement 6
     - sign-off (early)
     -
     -
     -
     -
     -
     -
     - Early sign-off on the placed layout
   * - clock tree trials on placement 5
     - clock tree
     -
     -
     -
     -
     -
     -
     - Clock tree
   * - clock tree, placement 6
     - clock tree
     - +1.221
     - 0
     - +0.100
     -
     -
     - 3,897,643
     - Clock tree
   * - routing, placement 6
     - fill and GDS
     - +1.196
     - 0
     - +0.082
     - 0
     - 0
     - 3,901,566
     - Global and detailed routing
   * - sign-off 1, placement 6
     - sign-off (whole)
     - +1.199
     - 0
     - +0.071
     - 0
     - 0
     - 3,901,566
     - First sign-off of the routed layout
   * - routing, placement 7
     - fill and GDS
     - +0.995
     - 0
     - +0.060
     - 0
     - 0
     - 3,900,993
     - Global and detailed routing
   * - sign-off 2, placement 7
     - sign-off (whole)
     - +0.953
     - 0
     - +0.053
     - 0
     - 0
     - 3,900,993
     - First sign-off of the routed layout
   * - placement 8, 1.5:1 floorplan and port buffers
     - detailed placement
     - +1.198
     - 0
     -
     -
     -
     -
     - A 1.5:1 floorplan
   * - routing, placement 8
     - fill and GDS
     - +1.068
     - 0
     - +0.076
     - 0
     - 0
     - 3,891,901
     - A 1.5:1 floorplan
   * - sign-off 3, placement 8
     - sign-off (whole, extra DRC rules)
     - +1.000
     - 0
     - +0.073
     - 0
     - 0
     - 3,891,901
     - Sign-off 3: the 1.5:1 floorplan
   * - routing, placement 9, APB channel over the first column channel
     - fill and GDS
     - +1.392
     - 0
     - +0.081
     - 1 at the first global route, 0 after repair
     - 0
     - 3,907,742
     - A 1.5:1 floorplan
   * - routing, placement 10, bank B corners at 40% density
     - fill and GDS
     - +1.076
     - 0
     - +0.067
     - 0
     - 0
     - 3,905,489
     - A 1.5:1 floorplan
   * - routing, placement 11, RTL of the node test and crossing fixes
     - fill and GDS
     - +1.189
     - 0
     - +0.065
     - 0
     - 0
     - 3,910,678
     - Release 1.0
   * - ECO on placement 11
     - ECO, fill and GDS
     - +1.189
     - 0
     - +0.070 at 60 ps
     - 0
     - 0
     - 3,911,527
     - Release 1.0
   * - release run, base (placement 11), commit 60ecd1d
     - sign-off (whole), SIGNOFF PASS
     - +1.154
     - 0
     - +0.039
     - 0
     - 0
     - 3,910,678
     - Release 1.0
   * - release run, ECO on placement 11, commit 60ecd1d
     - sign-off (whole), SIGNOFF PASS
     - +1.154
     - 0
     - +0.057 at 60 ps
     - 0
     - 0
     - 3,911,527
     - Release 1.0
   * - whole DRC deck, base of release 1.0
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Whole DRC deck on both released layouts
   * - whole DRC deck, ECO of release 1.0
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Whole DRC deck on both released layouts
   * - plain hand-off SDC, both revisions
     - hand-off SDC comparison, PASS
     -
     -
     -
     -
     -
     -
     - Plain hand-off SDC against the project's SDC
   * - smaller clock buffers allowed, release 1.0 RTL
     - routing, power 149.41 mW
     - +1.129
     - 0
     - +0.055
     - 0
     -
     -
     - Smaller clock buffers in the tree (not adopted)
   * - clock gates in the RTL
     - routing, power 123.76 mW
     - +1.256
     - 0
     - +0.055
     - 0
     -
     -
     - Power recovery in the RTL
   * - hand-off models against sign-off, views of release 1.0.1
     - hand-off timing comparison, PASS (3,120 arcs)
     -
     -
     -
     -
     -
     -
     - Hand-off models against sign-off
   * - release 1.1, base (make signoff on commit 0608fc5)
     - sign-off (whole), SIGNOFF PASS
     - +1.256
     - 0
     - +0.055 at 40 ps
     - 0
     - 0
     - 3,895,569
     - Release 1.1: make signoff from a clean checkout
   * - release 1.1, ECO
     - sign-off (whole), SIGNOFF PASS
     - +1.256
     - 0
     - +0.072 at 60 ps
     - 0
     - 0
     -
     - Release 1.1: make signoff from a clean checkout
   * - release 1.1, whole DRC deck, base
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Release 1.1: make signoff from a clean checkout
   * - release 1.1, whole DRC deck, ECO
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Release 1.1: make signoff from a clean checkout
   * - tree trial 1: leaves sized at the tree stage, release 1.1 placement
     - routing; sign-off power 119.45 mW
     - +1.197
     - 0
     - +0.060
     - 0
     -
     -
     - Clock tree sized for power
   * - tree trial 2: leaves sized on the global routes, release 1.1 placement
     - routing; sign-off power 119.04 mW
     - +1.251
     - 0
     - +0.058
     - 0
     -
     -
     - Clock tree sized for power
   * - region trial 1: all decoders and the reinterleaver into pass 3
     - global route, 7 edges over
     -
     -
     -
     - 7
     -
     -
     - Regions for the decoders' logic (not adopted)
   * - region trial 2: pass 2's decoder left free
     - global route, 2 edges over
     -
     -
     -
     - 2
     -
     -
     - Regions for the decoders' logic (not adopted)
   * - region trial 3: outer deinterleavers, pass 3's decoder, reinterleaver
     - routing; sign-off power 120.00 mW
     - +1.290
     - 0
     - +0.075
     - 0
     -
     -
     - Regions for the decoders' logic (not adopted)
   * - trial 4: outline held, leaves sized on the global routes, no regions
     - routing; sign-off power 119.16 mW
     - +1.318
     - 0
     - +0.050
     - 0
     -
     -
     - Clock tree sized for power
   * - release 1.1.1, base (make signoff on commit 9ba00ed)
     - sign-off (whole), SIGNOFF PASS
     - +1.318
     - 0
     - +0.050 at 40 ps
     - 0
     - 0
     - 3,884,247
     - Release 1.1.1: make signoff from a clean checkout
   * - release 1.1.1, ECO
     - sign-off (whole), SIGNOFF PASS
     - +1.318
     - 0
     - +0.063 at 60 ps
     - 0
     - 0
     -
     - Release 1.1.1: make signoff from a clean checkout
   * - release 1.1.1, whole DRC deck, base
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Release 1.1.1: make signoff from a clean checkout
   * - release 1.1.1, whole DRC deck, ECO
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Release 1.1.1: make signoff from a clean checkout
   * - spare plan, release 1.1.1's ECO mapped
     - density map
     -
     -
     - +0.047 at 60 ps, fast
     -
     -
     -
     - Spare plan: where release 1.1.1's ECO needed cells
   * - metal-only ECO, attempts 1 to 7
     - ECO, routed
     - +1.200
     - 0
     - +0.030 at 60 ps (ECO timer)
     - 0
     - 0
     -
     - Metal-only ECO: attempts
   * - metal-only ECO, hold trial at a 70 ps margin
     - ECO, routed
     - +1.200
     - 0
     - +0.050 at 60 ps (ECO timer)
     - 0
     - 0
     -
     - Metal-only ECO: attempts
   * - extraction as sign-off's, ECO of trial 6
     - ECO, sign-off timing
     - +1.201
     - 0
     - +0.034 at 60 ps
     -
     -
     -
     - Extraction and the ECO's timer against sign-off
   * - release 1.2, base
     - sign-off (whole), SIGNOFF PASS
     - +1.201
     - 0
     - +0.054 at 40 ps
     - 0
     - 0
     - 3,909,090
     - Release 1.2: make signoff from a clean checkout
   * - release 1.2, ECO
     - sign-off (whole), SIGNOFF PASS
     - +1.201
     - 0
     - +0.034 at 60 ps
     - 0
     - 0
     -
     - Release 1.2: make signoff from a clean checkout
   * - release 1.2, whole DRC deck, base
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Release 1.2: make signoff from a clean checkout
   * - release 1.2, whole DRC deck, ECO
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Release 1.2: make signoff from a clean checkout
   * - decap plan 1, base with 66,914 decaps (cb9d9af)
     - sign-off layout and timing groups, PASS
     - +0.862
     - 0
     - +0.046 at 40 ps
     - 0
     - 0
     - 3,909,090
     - Decap plan: demand, the first routed base with decaps, and M1.b
   * - decaps after routing on release 1.2's layout, Metal1 rules
     - kit DRC, Metal1 table
     -
     -
     -
     -
     - 0
     -
     - Decap plan: demand, the first routed base with decaps, and M1.b
   * - decap plan 4, base with 118,065 decaps (d7edb3d)
     - detailed route and sign-off placement, PASS (the Metal1 rules ran on plan 3's 97,639, 0 markers)
     - +0.861
     - 0
     - +0.046 at 40 ps
     - 0
     - 0
     - 3,909,090
     - Decap plan: demand, the first routed base with decaps, and M1.b
   * - grid current density, release 1.2
     - project check, PASS
     -
     -
     -
     -
     -
     -
     - Grid current density
   * - ECO on plan 3's base (97,639 decaps), shift and free scenes on fresh SPEF, spare search mended
     - ECO, check-eco PASS
     - +0.860
     - 0
     - +0.030 at 60 ps
     - 0
     - 0
     -
     - ECO timer transitions: stale parasitics in the shift and free scenes
   * - release 1.3, base
     - sign-off (whole), SIGNOFF PASS
     - +0.862
     - 0
     - +0.046 at 40 ps
     - 0
     - 0
     - 3,909,084
     - Release 1.3: make signoff from a clean checkout
   * - release 1.3, ECO
     - sign-off (whole), SIGNOFF PASS
     - +0.862
     - 0
     - +0.025 at 60 ps
     - 0
     - 0
     -
     - Release 1.3: make signoff from a clean checkout
   * - release 1.3, whole DRC deck, base
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Release 1.3: make signoff from a clean checkout
   * - release 1.3, whole DRC deck, ECO
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Release 1.3: make signoff from a clean checkout
   * - 150 MHz grade, first run (1db9e23)
     - scan stitching stopped (a buffer between a synchronizer's stages)
     -
     -
     -
     -
     -
     -
     - 150 MHz grade: first build, path classes and closure
   * - 150 MHz grade, first build (synchronizer nets dont_touch)
     - layout sign-off (11 checks), PASS
     - +0.457
     - 0
     - +0.054 at 60 ps
     - 0
     - 0
     - 3,928,158
     - 150 MHz grade: first build, path classes and closure
   * - 150 MHz grade, power run on the first build
     - power FAIL (testbench at 7.692 ns), then 137.52 mW with the grade's design file
     -
     -
     -
     -
     -
     -
     - 150 MHz grade: first build, path classes and closure
   * - 150 MHz grade, tree with -max_skew 0.15, decap table at 150 MHz
     - sign-off timing; register spread 0.303 ns, over 0.287
     - +0.531
     - 0
     - +0.057 at 60 ps
     - 0
     - 0
     - 3,928,158
     - 150 MHz grade: first build, path classes and closure
   * - 150 MHz grade, tree without options, decap table at 150 MHz
     - sign-off timing; register spread 0.279 ns
     - +0.457
     - 0
     - +0.054 at 60 ps
     - 0
     -
     - 3,928,158
     - 150 MHz grade: first build, path classes and closure
   * - 150 MHz grade, kit's density deck on the first build's GDS
     - density, no maximum marker; minimums open on Metal2 to TopMetal2
     -
     -
     -
     -
     -
     -
     - 150 MHz grade: first build, path classes and closure
   * - landing checks on a clean clone of 1527cc0, both streams
     - make ci, 23 of 23 PASS in 2,595 s (the release run's first steps beside it)
     -
     -
     -
     -
     -
     -
     - Release 1.4: make signoff from a clean checkout
   * - release 1.4, 150 MHz grade
     - sign-off (whole), SIGNOFF PASS
     - +0.457
     - 0
     - +0.054 at 60 ps
     - 0
     - 0
     - 3,928,158
     - Release 1.4: make signoff from a clean checkout
   * - release 1.4, 130 MHz base and ECO (layouts as release 1.3)
     - sign-off (whole), SIGNOFF PASS each
     - +0.862
     - 0
     - +0.046 at 40 ps, +0.025 at 60 ps
     - 0
     - 0
     - 3,909,084
     - Release 1.4: make signoff from a clean checkout
   * - release 1.4, whole DRC deck, 150 MHz grade
     - DRC with extra rules, PASS
     -
     -
     -
     -
     - 0
     -
     - Release 1.4: make signoff from a clean checkout
   * - release 1.4, kit's density deck, 150 MHz grade
     - density, no maximum marker; minimums open on Metal2 to TopMetal2
     -
     -
     -
     -
     -
     -
     - Release 1.4: make signoff from a clean checkout
   * - landing checks on a clean clone of 9075a03 (release 1.4 records), both streams
     - make ci, 23 of 23 PASS in 2,166 s, alone on the machine
     -
     -
     -
     -
     -
     -
     - Release 1.4: make signoff from a clean checkout
   * - two-pass derivative, first build (b35b4ee)
     - sign-off groups (17 checks), all PASS; register spread 0.300 ns FAIL
     - +1.463
     - 0
     - +0.072 at 60 ps
     - 0
     - 0
     - 2,368,660
     - Two-pass derivative: first build, tree and decaps
   * - two-pass derivative, tree skew bound 80 and 110 ps
     - clock tree: the unbounded tree again (2.078 to 2.344 ns)
     -
     -
     -
     -
     -
     -
     - Two-pass derivative: first build, tree and decaps
   * - two-pass derivative, tree skew bound 50 ps (5e68f20)
     - sign-off groups, all PASS; register spread 0.207 ns
     - +1.296
     - 0
     - +0.055 at 60 ps
     - 0
     - 0
     - 2,378,306
     - Two-pass derivative: first build, tree and decaps
   * - two-pass derivative, released pin order and its decap plan (67471dd)
     - sign-off (whole), 29 PASS, record FAIL (no row yet); spread 0.188 ns
     - +1.405
     - 0
     - +0.054 at 60 ps
     - 0
     - 0
     - 2,381,637
     - Two-pass derivative: first build, tree and decaps
   * - 150 MHz grade with the released pin order (not kept)
     - global route, 1 edge over capacity
     - +0.697 (global route)
     -
     -
     - 1
     -
     -
     - Two-pass derivative: first build, tree and decaps
   * - landing checks on a clean clone of 9f254da, three streams
     - make ci, 29 of 29 PASS in 2,724 s (the derivative's sign-off, DRC deck, density run and the release run's first steps beside it)
     -
     -
     -
     -
     -
     -
     - Two-pass derivative: first build, tree and decaps
   * - two-pass derivative, hand-off (main build of 67471dd)
     - views 37 of 37, SDC within 0.195 ps; timing models 1 of 1,560 arcs beyond 10 ps (apb_rdata[17] early, 10.1 ps); bad input caught
     -
     -
     -
     -
     -
     -
     - Two-pass derivative: first build, tree and decaps
   * - release 1.5, two-pass derivative
     - sign-off (whole), SIGNOFF PASS
     - +1.405
     - 0
     - +0.054 at 60 ps
     - 0
     - 0
     - 2,381,637
     - Release 1.5: make signoff from a clean checkout
   * - release 1.5, 150 MHz grade, 130 MHz base and ECO (layouts as release 1.4)
     - sign-off (whole), SIGNOFF PASS each
     - +0.457, +0.862
     - 0
     - +0.054, +0.046 at 40 ps, +0.025 at 60 ps
     - 0
     - 0
     -
     - Release 1.5: make signoff from a clean checkout
   * - release 1.5, two-pass derivative, whole DRC deck
     - drc-full, 862 rules, 0 markers, 2,514 s
     -
     -
     -
     -
     - 0
     -
     - Release 1.5: make signoff from a clean checkout
   * - release 1.5, two-pass derivative, kit's density deck
     - density, no maximum marker; minimums open on Metal2 to TopMetal2
     -
     -
     -
     -
     -
     -
     - Release 1.5: make signoff from a clean checkout
   * - landing checks on a clean clone of 070fc25 (release 1.5 records), three streams
     - make ci, 29 of 29 PASS in 2,036 s (the release build's base and ECO hand-off beside it)
     -
     -
     -
     -
     -
     -
     - Release 1.5: make signoff from a clean checkout
   * - threshold streams at the acquisition table's lowest Es/N0, model
     - pass 1 corrects 0.16 to 0.31 bytes a codeword, none uncorrectable; too light for the study
     -
     -
     -
     -
     -
     -
     - Streams with errors: correction load and the Reed-Solomon deadline
   * - capacity streams (1.9, 6.4, 5.9 dB), model
     - pass 1 corrects 5.1 to 5.9 bytes a codeword, 6 to 17% uncorrectable, flags into pass 2
     -
     -
     -
     -
     -
     -
     - Streams with errors: correction load and the Reed-Solomon deadline
   * - make threshold-runs, three and two passes (12 streams)
     - 12 of 12 BENCH PASS and DEADLINE PASS; smallest margins 114, 117, 203 byte periods
     -
     -
     -
     -
     -
     -
     - Streams with errors: correction load and the Reed-Solomon deadline
   * - deadline monitor on the locked erasure cases
     - pass 2 margin 51 byte periods (erasure decode), three and two passes
     -
     -
     -
     -
     -
     -
     - Streams with errors: correction load and the Reed-Solomon deadline
   * - make threshold-runs-bad (limit 1 byte period)
     - DEADLINE FAIL on 24 late decisions alone, as it must
     -
     -
     -
     -
     -
     -
     - Streams with errors: correction load and the Reed-Solomon deadline
   * - first activity configurations
     - failed: SRAM Liberty paths edited by mistake; [power] after the last table with a relative include
     -
     -
     -
     -
     -
     -
     - Power, IR drop and decaps at a channel with errors
   * - power of six streams, base, typical, window to the run's end
     - 132.27 to 135.64 mW; capacity_r12 the most
     -
     -
     -
     -
     -
     -
     - Power, IR drop and decaps at a channel with errors
   * - power at capacity_r12, four configurations, typical
     - 141.38, 141.39, 162.18, 91.72 mW, each 0.7 to 1.4% over its limit
     -
     -
     -
     -
     -
     -
     - Power, IR drop and decaps at a channel with errors
   * - power at capacity_r12, four configurations, fast
     - 179.26, 179.28, 205.63, 115.92 mW
     -
     -
     -
     -
     -
     -
     - Power, IR drop and decaps at a channel with errors
   * - workload's steady window, base, typical
     - 139.24 mW (19.1 mW over the whole run)
     -
     -
     -
     -
     -
     -
     - Power, IR drop and decaps at a channel with errors
   * - workload, four configurations, fast
     - 152.43, 152.45, 174.49, 102.58 mW
     -
     -
     -
     -
     -
     -
     - Power, IR drop and decaps at a channel with errors
   * - threshold_r12 at slow, typical and fast, base
     - 103.0, 111.7, 128.7 mA; fast draws the most
     -
     -
     -
     -
     -
     -
     - Power, IR drop and decaps at a channel with errors
   * - drop and current density at capacity_r12
     - drop at most 0.192%, current density at most 38.7% (derivative, fast)
     -
     -
     -
     -
     -
     -
     - Power, IR drop and decaps at a channel with errors
   * - decap plan at capacity_r12
     - left to the chip 3.93, 6.61, 1.11 nF (3.11, 5.36, 0.91 at the workload)
     -
     -
     -
     -
     -
     -
     - Power, IR drop and decaps at a channel with errors
   * - timing-model comparison with the model pin capacitance
     - 0 of 1,560 (derivative, was 1), 0 of 3,120, 0 of 1,560; bad inputs caught
     -
     -
     -
     -
     -
     -
     - Timing models: the derivative's early APB outputs
   * - kit's density deck, base and ECO (release 1.5 GDS)
     - no maximum marker; Metal2 to TopMetal2 under their minimums; Metal1 36.31%, 1,789 and 1,797 s
     -
     -
     -
     -
     -
     -
     - Release 1.6: make signoff from a clean checkout
   * - two-pass reset crossing as an extra bench
     - coverage and mutants PASS with it (29 of 30, 19 of 20); all crossing groups pass
     -
     -
     -
     -
     -
     -
     - Release 1.6: make signoff from a clean checkout
   * - release 1.6, make signoff on a clean clone of 091d7e7
     - SIGNOFF PASS for muscari_fec_2pass, muscari_fec, muscari_fec_150 (29 each) and muscari_fec_eco (30); every project check passed; 9,816 s; DEFs equal release 1.5's
     -
     -
     -
     -
     -
     -
     - Release 1.6: make signoff from a clean checkout
   * - landing checks on a clean clone of 8f4ee56, three streams
     - make ci, 32 of 32 PASS in 2,739 s (beside the release run)
     -
     -
     -
     -
     -
     -
     - Release 1.6: make signoff from a clean checkout
   * - landing checks on a clean clone of e0b12e5 (release 1.6 records), three streams
     - make ci, 32 of 32 PASS in 2,131 s
     -
     -
     -
     -
     -
     -
     - Release 1.6: make signoff from a clean checkout
   * - lock cases and status tests, RTL before and after the node sync change
     - before: 7 of 8 lock cases and 3 of 3 status tests FAIL on the fault; after: all PASS (7 of 7 and 3 of 3 at two passes)
     -
     -
     -
     -
     -
     -
     - Node sync, depuncture and status: four faults at the ports
   * - release 1.7, first make signoff on a clean clone of ce7a1e3
     - SIGNOFF PASS for muscari_fec_2pass, muscari_fec, muscari_fec_150 (29 each); their project checks passed; its own ECO's whole run stopped, so its later ECO steps failed; make signoff exit 2 after 10,194 s
     - +1.176 (base, slow)
     -
     - +0.037 (base, fast)
     -
     - 0
     -
     - Release 1.7: make signoff from a clean checkout
   * - release 1.7 ECO, the ECO steps on a clean clone of 1c2485e
     - SIGNOFF PASS for muscari_fec_eco (30); targets, equivalence, scan shift and current density pass; the correlation with sign-off and its bad-input run fail (69.9 and 69.7 ps at two depuncture endpoints)
     -
     -
     -
     -
     -
     -
     - Release 1.7: make signoff from a clean checkout
   * - landing checks on clean clones of ce7a1e3 and 1c2485e, three streams
     - make ci, 36 of 36 PASS in 4,157 s and 3,888 s (beside the release run)
     -
     -
     -
     -
     -
     -
     - Release 1.7: make signoff from a clean checkout
   * - release 1.7 ECO timer, gates' inputs timed one by one, against the ECO sign-off run of 1c2485e
     - check-eco-correlation PASS, largest difference -0.8 ps over 40 endpoints (before: FAIL, -69.9 ps); ECO DEF unchanged
     -
     -
     -
     -
     -
     -
     - Extraction and the ECO's timer against sign-off
   * - release 1.7, make signoff on a clean clone of 14aa447 (the release run)
     - SIGNOFF PASS for muscari_fec_2pass, muscari_fec, muscari_fec_150 (29 each) and muscari_fec_eco (30); every project check passed; make signoff exit 0 after 12,130 s
     - +1.176 (base, slow)
     -
     - +0.037 (base, fast)
     -
     - 0
     -
     - Release 1.7: make signoff from a clean checkout
   * - landing checks on a clean clone of 14aa447, three streams
     - make ci, 36 of 36 PASS in 4,005 s (beside the release run)
     -
     -
     -
     -
     -
     -
     - Release 1.7: make signoff from a clean checkout
