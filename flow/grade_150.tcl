# 150 MHz GRADE
# Settings of flow/config.tcl that the 150 MHz grade changes, each with its reason. The period and
# the limits come with the SDC's variables (the Makefile's GRADE = 150).

# Timing repair at 6.667 ns buffered the core reset synchronizer's wire from its first stage to its
# second (a buffer on that net in global placement), which leaves the first stage's output exposed
# to more delay than a synchronizer should have and stops scan stitching, which chains each first
# stage straight into its second.
set sync_dont_touch 1

# The decap plan at 150 MHz: the grade's own power run and layout, and a 36 mV droop budget, the
# most that its slow-corner setup margin absorbs (specification, Decoupling capacitance).
set decap_plan decap_demand_150.csv

# The grade's pins are placed by the placer within their sides. In the base's order its global
# route left one edge over capacity, so the chip routes to the grade's own abstract.
set pin_order ""
