Regions for the decoders' logic (not adopted)
=============================================

The design review found logic far from the macros that it serves: the deinterleaver logic of
passes 1 and 3 beyond bank B (F1), the reinterleaver into pass 3 behind bank A (F3), and pass 3's
Reed-Solomon logic in the middle of the channel between columns 2 and 3, about 1.5 mm from its
codeword buffer (F4). We placed that logic by regions and compared the switching power of the
units' nets. A unit's cells are its named registers and every gate whose outputs feed only the
unit, as the floorplan counts them. Each trial rebuilt the layout from the floorplan with the
outline held as released.

Attempts
--------

1. A region for each pass's deinterleaver and Reed-Solomon logic, from the foot macros up to the
   array and in the column channels up to half the die's height, and one for the reinterleaver into
   pass 3 in the head-row gaps beside its macro and the band below. Global placement read -1.91 ns
   against +0.79 ns without regions, and global routing left 7 edges over capacity at the foot of
   the middle column (x 1836 to 1843 um, y 230 to 266 um), where pass 2's decoder now crowded the
   band above the south row. Stopped at global route.
2. Pass 2's decoder left free. Global routing left 2 edges over in the 20 um gap between pass 2's
   deinterleaver and codeword buffer (x 1598 to 1620 um). Stopped at global route.
3. Regions only for the outer columns' deinterleavers, pass 3's decoder and the reinterleaver into
   pass 3. Routed clean, and run through the sign-off command's power, clocks and slack checks.

Trial 4 is the same flow with no region, the layout that was released (see
``runs/clock_tree_power.rst``).

Results
-------

.. list-table:: Switching power of the units' nets and the units' total power at the workload (mW)
   :header-rows: 1

   * - unit
     - release 1.1
     - trial 4, no regions
     - trial 3, regions
   * - deinterleaver, pass 1 (F1)
     - 0.134 / 0.589
     - 0.103 / 0.475
     - 0.078 / 0.410
   * - deinterleaver, pass 3 (F1)
     - 0.086 / 0.435
     - 0.090 / 0.418
     - 0.089 / 0.405
   * - Reed-Solomon decoder, pass 3 (F4)
     - 0.234 / 1.554
     - 0.223 / 1.423
     - 0.235 / 1.459
   * - reinterleaver into pass 3 (F3)
     - 0.298 / 1.499
     - 0.340 / 1.509
     - 0.259 / 1.399
   * - these four
     - 0.752 / 4.077
     - 0.756 / 3.825
     - 0.661 / 3.673

.. list-table:: The whole layout
   :header-rows: 1

   * - figure
     - trial 4, no regions
     - trial 3, regions
   * - power at the workload (mW)
     - 119.16
     - 120.00
   * - clock tree and gates (mW)
     - 19.14
     - 19.69
   * - sign-off clock skew, port skew of clk (ns)
     - 0.264, 0.118
     - 0.315, 0.174
   * - register arrival spread, slow (ns)
     - 0.249
     - 0.311
   * - routed wire of the four units' nets (mm)
     - 546
     - 586
   * - setup slow, hold fast (ns)
     - +1.318, +0.050
     - +1.290, +0.075

The regions cut the switching power of these units' nets by 0.095 mW, mostly in the pass 1
deinterleaver and the reinterleaver, while pass 3's decoder drew slightly more. Its logic spreads
over a wider region than before (routed wire 391 against 333 mm), since the channels beside its
column are shared with other logic. The units switch little at this workload: the decoders idle on
a clean stream, and all eight units of the review's findings switch 1.8 mW in all. The layout as a
whole drew 0.84 mW more with the regions, 0.55 mW of it in the clock tree, and its sign-off clock
skew widened to 0.315 ns against 0.269 ns in release 1.0. The regions therefore stay off
(``logic_regions`` in the flow's settings), and F1, F3 and F4 remain listed. A single placement
each way was compared, so how much of the tree's difference the regions cause is not settled.
