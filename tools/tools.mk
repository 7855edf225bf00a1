# Every layout and synthesis run takes 8 threads, and at most two runs go at once.
FLOW_THREADS := 8

# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_SUMMARY = grep -h FLOW-040

# PLACE AND ROUTE
LAYOUT = laypnr -exit

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
PROVE = eqcheck --config
