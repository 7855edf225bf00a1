set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# GLOBAL ROUTE SETTINGS
# Metal2 gives up the most capacity, because the cells' and the macros' pins land on it.
set layer_adjustments {Metal2 0.3 Metal3 0.4 Metal4 0.2 Metal5 0.15}
set congestion_iterations 100
set hold_margin 0.1
set setup_gate -0.1                     ;# ns, worst setup slack at global route to go on with
set hold_gate 0.0                       ;# ns, worst hold slack at global route to go on with

# CLOCK LEAF SETTINGS
set leaf_buffer sg13g2_buf_4

# ANTENNA SETTINGS
set antenna_diode sg13g2_antennanp
set antenna_margin 10                   ;# percent under the rule's ratio

# DETAILED ROUTE SETTINGS
set route_iterations 64

set reports $::env(FLOW_REPORTS)
set stage_dir [file dirname $::env(FLOW_OUTPUT)]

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

# CLOCK LEAVES
# The tree builder gives every leaf a large buffer, whose internal power is most of the tree's. On
# the global routes each leaf of clk takes leaf_buffer instead, and goes back to its own size where
# a register behind it would then be clocked later than the latest register before. The SRAM taps,
# the trunk and the clock gates' buffers keep their sizes. The router follows these and the repairs
# below incrementally.
global_route -start_incremental

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc is_clock_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_clock_gate {iterm} {
    expr {[string match *lgcp* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

proc registers_below {net} {
    set pins {}
    set work [list $net]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_buffer $inst] || [is_clock_gate $iterm]} {
                lappend work [output_net $inst]
            } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                lappend pins [get_pins "[plain_name $inst]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc latest {pins} {
    set late -1.0
    foreach pin $pins {
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    return $late
}

set leaves {}
set work [list [[$block findBTerm clk] getNet]]
while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {!([is_clock_buffer $inst] || [is_clock_gate $iterm])} continue
        set output [output_net $inst]
        lappend work $output
        if {![is_clock_buffer $inst] || ![regexp {^clkbuf_} [plain_name $inst]]} continue
        set drives_buffer 0
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [is_clock_buffer [$load getInst]]} {
                set drives_buffer 1
            }
        }
        if {!$drives_buffer} {
            lappend leaves $inst
        }
    }
}
set all_registers {}
foreach leaf $leaves {
    set leaf_registers($leaf) [registers_below [output_net $leaf]]
    lappend all_registers {*}$leaf_registers($leaf)
}
proc register_range {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    list [lindex $arrivals 0] [lindex $arrivals end]
}
lassign [register_range $all_registers] earliest_before latest_before
set resized {}
foreach leaf $leaves {
    set master [[$leaf getMaster] getName]
    if {$master in {sg13g2_buf_8 sg13g2_buf_16}} {
        replace_cell [get_cells [plain_name $leaf]] $leaf_buffer
        lappend resized [list $leaf $master]
    }
}
set kept 0
foreach entry $resized {
    lassign $entry leaf master
    if {[latest $leaf_registers($leaf)] > $latest_before} {
        replace_cell [get_cells [plain_name $leaf]] $master
    } else {
        incr kept
    }
}
lassign [register_range $all_registers] earliest_after latest_after
puts [format "CLOCK LEAVES %d, %d of %d resized to %s; registers clocked at %.3f-%.3f ns before, %.3f-%.3f ns after" \
    [llength $leaves] $kept [llength $resized] $leaf_buffer $earliest_before $latest_before $earliest_after $latest_after]

# TIMING REPAIR ON GLOBAL ROUTES
# Setup reads worse here than after the tree, and hold repair on these wires keeps its margin
# toward the ECO's larger uncertainty. Where the new wires leave overflow, the whole net list is
# routed again.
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
write_db $stage_dir/5_1_groute.odb

if {$overflow != 0} {
    error "global route left $overflow edges over capacity, see $congestion_report"
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < $setup_gate || $hold < $hold_gate} {
    error [format "timing at global route (setup %.3f ns, hold %.3f ns) is short of the gate" $setup $hold]
}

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
