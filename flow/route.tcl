set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# GLOBAL ROUTE SETTINGS
set hold_margin 0.1
set setup_gate -0.1                     ;# ns, worst setup slack at global route to go on with
set hold_gate 0.0                       ;# ns, worst hold slack at global route to go on with

# ANTENNA SETTINGS
set antenna_diode sg13g2_antennanp
set antenna_margin 10                   ;# percent under the rule's ratio

set reports $::env(FLOW_REPORTS)

proc slack_line {label} {
    format "%s setup %.3f ns, hold %.3f ns, tns %.3f ns" $label [sta::worst_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -max]
}

# GLOBAL ROUTE
# Overflow is read from the router's final congestion table, whose last column of the Total row
# counts the edges over capacity.
set congestion_report $reports/groute_congestion.rpt

proc overflow_of {log} {
    set overflow ""
    foreach line [split [read [set channel [open $log]]] "\n"] {
        if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> count]} {
            set overflow $count
        }
    }
    close $channel
    return $overflow
}

proc route_globally {log} {
    tee -quiet -file $log [list global_route -congestion_iterations $::congestion_iterations \
        -congestion_report_file $::congestion_report -verbose]
    set overflow [overflow_of $log]
    if {$overflow eq ""} {
        error "no congestion table in $log"
    }
    puts "GLOBAL ROUTE adjustments $::layer_adjustments leave $overflow edges over"
    return $overflow
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [route_globally $reports/groute.log]
estimate_parasitics -global_routing
puts [slack_line "GLOBAL ROUTE"]

# TIMING REPAIR ON GLOBAL ROUTES
# Setup reads worse here than after the tree, and hold repair on these wires keeps its margin
# toward the ECO's larger uncertainty. The router follows the repairs incrementally, and where the
# new wires leave overflow, the whole net list is routed again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
tee -quiet -file $reports/groute_incremental.log [list global_route -end_incremental -verbose]
set overflow [overflow_of $reports/groute_incremental.log]
if {$overflow ne "0"} {
    set overflow [route_globally $reports/groute_again.log]
}
estimate_parasitics -global_routing
puts [slack_line "GLOBAL ROUTE REPAIRED"]

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
connect_supplies
check_placement -verbose

# GLOBAL ROUTE RESULTS
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_slack.rpt
report_worst_slack -min -digits 3 >> $reports/groute_slack.rpt
report_tns -digits 3 >> $reports/groute_slack.rpt
foreach corner $corners {
    report_checks -path_delay max -group_path_count 1 -format end -corner $corner > $reports/groute_setup_$corner.rpt
    report_checks -path_delay min -group_path_count 1 -format end -corner $corner > $reports/groute_hold_$corner.rpt
}
# A layout that fails a gate is kept beside the stage's output for a look, never as it.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set failure ""
if {$overflow != 0} {
    set failure "global route left $overflow edges over capacity, see $congestion_report"
} elseif {$setup < $setup_gate || $hold < $hold_gate} {
    set failure [format "timing at global route (setup %.3f ns, hold %.3f ns) is short of the gate" $setup $hold]
}
if {$failure ne ""} {
    write_db $::env(FLOW_OUTPUT).rejected
    error $failure
}
save_stage
