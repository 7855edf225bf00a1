source flow/config.tcl
source flow/views.tcl

set database $::env(CHECK_DATABASE)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set report_file $::env(CHECK_REPORT)

# ECO TARGETS
set eco_slew 1.0                        ;# ns, transition limit after the ECO
set base_slew 1.5                       ;# ns, transition limit of the base
set eco_hold_uncertainty 0.06           ;# ns
set eco_change_share 0.03               ;# of all instances, added or moved
set hold_area_share 0.02                ;# of cell area
set hold_cell sg13g2_dlygate4sd3_1      ;# the largest hold cell, one per endpoint

# DESIGN AND TIMING
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}
set failures {}

# SLEW
# Every pin is read, so a net counts once for each pin over the limit. Nets are counted by name.
set slow_nets [dict create]
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [get_pins *] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        lappend failures "no slew at [get_full_name $pin]"
        continue
    }
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_slew_pin [get_full_name $pin]
    }
    if {$slew > $eco_slew} {
        set net [get_full_name [get_nets -of_objects $pin]]
        if {![dict exists $slow_nets $net] || [dict get $slow_nets $net] < $slew} {
            dict set slow_nets $net $slew
        }
    }
}
set over_base 0
dict for {net slew} $slow_nets {
    if {$slew > $base_slew} {
        incr over_base
    }
}

# HOLD AT THE ECO UNCERTAINTY
set_clock_uncertainty -hold $eco_hold_uncertainty [all_clocks]
set endpoints [concat [all_registers -data_pins] [all_registers -async_pins] [all_outputs]]
set short_endpoints {}
set worst_hold 1e9
set worst_hold_pin ""
foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF" || $slack > 1e20} continue
    if {![string is double -strict $slack]} {
        lappend failures "unread hold slack [get_full_name $pin]: $slack"
        continue
    }
    if {$slack < $worst_hold} {
        set worst_hold $slack
        set worst_hold_pin [get_full_name $pin]
    }
    if {$slack < 0.0} {
        lappend short_endpoints [list $slack [get_full_name $pin]]
    }
}
if {[llength $endpoints] == 0} {
    lappend failures "no timing endpoints"
}

# ECO BUDGET
# One change for each slow net and each short endpoint, against the ECO's share of the instances
# other than fill, and one hold cell of the largest kind for each short endpoint, against the
# hold-buffer area.
set instances 0
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        incr instances
    }
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} continue
    if {[regexp {^hold\d+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_master [[ord::get_db] findMaster $hold_cell]
set hold_cell_area [expr {double([$hold_master getWidth]) * [$hold_master getHeight] / $dbu / $dbu}]
set changes [expr {[dict size $slow_nets] + [llength $short_endpoints]}]
set change_budget [expr {int($eco_change_share * $instances)}]
set projected_hold [expr {$hold_area + $hold_cell_area * [llength $short_endpoints]}]
set hold_budget [expr {$hold_area_share * $cell_area}]
if {$changes >= $change_budget} {
    lappend failures "$changes ECO changes against a budget of $change_budget"
}
if {$projected_hold >= $hold_budget} {
    lappend failures [format "hold area after the ECO %.0f um2 against %.0f um2" $projected_hold $hold_budget]
}

# REPORT
set out [open $report_file w]
puts $out "database $database"
puts $out "constraints $sdc, corner $corner, parasitics [expr {$spef ne {} ? $spef : {placement estimate}}]"
puts $out ""
puts $out [format "nets over %.1f ns: %d (over %.1f ns: %d), worst %.3f ns at %s" $eco_slew \
    [dict size $slow_nets] $base_slew $over_base $worst_slew $worst_slew_pin]
puts $out [format "hold endpoints short at %.3f ns uncertainty: %d of %d, worst %.3f ns at %s" \
    $eco_hold_uncertainty [llength $short_endpoints] [llength $endpoints] $worst_hold $worst_hold_pin]
puts $out [format "ECO changes %d, budget %d (%.0f%% of %d instances)" $changes $change_budget \
    [expr {100 * $eco_change_share}] $instances]
puts $out [format "hold area %.0f um2 now, %.0f um2 after the ECO, budget %.0f um2 (%.0f%% of %.0f um2)" \
    $hold_area $projected_hold $hold_budget [expr {100 * $hold_area_share}] $cell_area]
puts $out ""
set slow_list {}
dict for {net slew} $slow_nets {
    lappend slow_list [list $slew $net]
}
foreach net [lrange [lsort -real -decreasing -index 0 $slow_list] 0 39] {
    puts $out [format "slow net %.3f %s" {*}$net]
}
foreach endpoint [lrange [lsort -real -index 0 $short_endpoints] 0 39] {
    puts $out [format "short endpoint %.3f %s" {*}$endpoint]
}
puts $out ""
if {[llength $failures]} {
    puts $out "FAIL [llength $failures] items"
    foreach message [lrange $failures 0 49] {
        puts $out "  $message"
    }
} else {
    puts $out "PASS"
}
close $out
exit [expr {[llength $failures] ? 1 : 0}]
