source [file dirname [info script]]/setup.tcl

# GLOBAL PLACEMENT
# Pins are fixed by the floorplan. The Viterbi arrays stay in their regions between the banks.
set_routing_layers -signal $signal_layer_min-$signal_layer_max
hold_synchronizers 1
global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $::env(FLOW_REPORTS)/global_place_slack.rpt

connect_supplies
save_stage
