# TWO-PASS DERIVATIVE
# Settings of flow/config.tcl that the two-pass derivative changes, each with its reason. Its hold
# uncertainty and transition limit come with the SDC's variables (the Makefile's NUM_PASSES = 2).

# The outline gives 58% starting utilization at an aspect of about 1.5 (specification, Two-pass
# derivative).
set die_size {2360.0 1579.5}

# Between the north row, the feet and the south row each column has 783 um for its sandwich, about
# 210 um less than at three passes. The array at the released 0.45 would leave no channel to the
# banks, so it is packed to 0.52.
set array_density 0.52

# The first stage's wire to the second stays bare, as in the 150 MHz grade, because hold repair at
# 60 ps of uncertainty may pad it. A buffer there takes settling time from the synchronizer and stops
# scan stitching, which chains each first stage straight into its second.
set sync_dont_touch 1

# The decap plan at the derivative's outline, from its own power run and layout (specification,
# Two-pass derivative).
set decap_plan decap_demand_2pass.csv

# The first tree spread the register arrivals over 0.300 ns at sign-off (limit 0.287): its builder
# took the delay-line and deinterleaver groups at the south-east foot about 0.3 ns after the
# registers near the root. A skew bound of 50 ps gave a different tree, whose registers spread over
# 0.20 ns on the global routes against 0.27 ns before.
set tree_max_skew 0.05

