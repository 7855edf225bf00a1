# Every layout and synthesis run takes 8 threads, and at most two runs go at once.
FLOW_THREADS := 8

# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_SUMMARY = grep -h FLOW-040

# PLACE AND ROUTE
LAYOUT = laypnr -exit
# Timer setting of the ECO stage and its target check (read as sign-off's timer reads gates).
ECO_TIMER_HOOK = tools/eco_timer.tcl

# SIMULATION
SIMULATE = poppy sim

# EQUIVALENCE
PROVE = eqcheck --config
