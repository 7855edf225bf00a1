set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# DETAILED ROUTE SETTINGS
set antenna_diode sg13g2_antennanp
set antenna_margin 10                   ;# percent under the rule's ratio
set route_iterations 64

set reports $::env(FLOW_REPORTS)

set_routing_layers -signal $signal_layer_min-$signal_layer_max

# DETAILED ROUTE
set drc_report $reports/route_drc.rpt
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1

# A second antenna round, only where the detailed wires still break the rule.
if {[check_antennas] > 0} {
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_placement
    connect_supplies
    detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
        -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
}

# RESULTS
check_antennas > $reports/route_antennas.rpt
save_stage
