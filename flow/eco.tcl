set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# ECO SETTINGS
# The platform's rules hold a single model, so both corners are extracted with it. Sign-off scales
# wire capacitance by 1.12 at the slow corner and 0.88 at the fast one, and read the base's worst
# hold 7 ps under this extraction. The slew margin covers the larger load, and the hold margin that
# gap with room for the rerouted wires.
set extraction_rules $platform_dir/rcx_patterns.rules
set extraction_model(slow) 0
set extraction_model(fast) 0
set mode_sdc(free) $::env(FLOW_SDC)
set mode_sdc(func) $::env(FLOW_SDC)
set mode_sdc(shift) $::env(FLOW_SHIFT_SDC)
set modes {func shift free}
set slew_margin 15                      ;# percent under the 1.0 ns limit
set hold_margin 0.02                    ;# ns of hold slack kept at 60 ps of uncertainty
set setup_margin 0.0
set hold_cell sg13g2_dlygate4sd3_1
set repair_options $::env(FLOW_REPAIR_OPTIONS)

# ANTENNA, ROUTE AND FILL SETTINGS
set antenna_diode sg13g2_antennanp
set antenna_margin 10                   ;# percent under the rule's ratio
set antenna_rounds 3
set route_iterations 64
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set reports $::env(FLOW_REPORTS)
set output_root [file rootname $::env(FLOW_OUTPUT)]
set base_root [file dirname $::env(FLOW_OUTPUT)]/base
set report_lines {}

proc note {line} {
    lappend ::report_lines $line
    puts "ECO $line"
}

# CLOCK TREE
# Every net from a clock port through buffers, inverters and clock gates, the cells that pass the
# clock and the sinks that it reaches are kept as they are. A resized sink would move its clock pin
# and have its tree wire routed again.
proc passes_clock {master} {
    regexp {^sg13g2_(buf|inv)_|^sg13g2_s?lgcp_} [$master getName]
}

set clock_nets [dict create]
set clock_cells [dict create]
foreach port {clk pclk} {
    set work [list [[$block findBTerm $port] getNet]]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        if {[dict exists $clock_nets $net]} continue
        dict set clock_nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            dict set clock_cells $inst 1
            if {[$master isBlock] || ![passes_clock $master]} continue
            if {[string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend work [$output getNet]
                }
            }
        }
    }
}
foreach net [dict keys $clock_nets] {
    $net setDoNotTouch 1
}
foreach inst [dict keys $clock_cells] {
    $inst setDoNotTouch 1
}
note "clock tree held: [dict size $clock_nets] nets, [dict size $clock_cells] cells and sinks"

# MODES
# The func and shift modes hold scan enable and test mode by case analysis, which leaves the nets of
# both pins untimed. Sign-off still judges their transitions, so a third mode, free, reads the func
# constraints with both pins open, as the flow does. Every mode is timed at both corners. The func
# mode keeps the corners of the setup, and the others get scenes of their own.
foreach mode $modes {
    set scan_free [expr {$mode eq "free"}]
    read_sdc -mode $mode $mode_sdc($mode)
}
set scan_free 0
foreach mode $modes {
    foreach corner $corners {
        set scene($mode,$corner) [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    }
}

proc load_parasitics {root} {
    foreach corner $::corners {
        read_spef -corner $corner ${root}_$corner.spef
        foreach mode $::modes {
            if {$mode eq "func"} continue
            read_spef -name $::scene($mode,$corner) ${root}_$corner.spef
            if {![info exists ::scenes_defined]} {
                define_scene $::scene($mode,$corner) -mode $mode -liberty [corner_libs $corner] \
                    -spef $::scene($mode,$corner)
            }
        }
    }
    set ::scenes_defined 1
}

proc extract_corners {root} {
    foreach corner $::corners {
        define_process_corner -ext_model_index $::extraction_model($corner) $corner
        extract_parasitics -ext_model_file $::extraction_rules
        write_spef ${root}_$corner.spef
    }
}

# TIMING COUNTS
# Slacks and violations are read from the end-format reports of each scene, which stay in the
# reports folder.
proc report_to {file command} {
    eval $command > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc worst_of {text} {
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

proc count_timing {label} {
    set totals [dict create slew 0 hold 0 setup 0]
    foreach mode $::modes {
        set_mode $mode
        foreach corner $::corners {
            set name $::scene($mode,$corner)
            set base $::reports/eco_${label}_${mode}_$corner
            set setup [worst_of [report_to $base.setup.rpt \
                "report_checks -path_delay max -scenes $name -format end -group_path_count 1"]]
            set hold_text [report_to $base.hold.rpt "report_checks -path_delay min -scenes $name \
                -format end -slack_max 0 -group_path_count 100000 -endpoint_path_count 1"]
            set short [regexp -all -line {\(VIOLATED\)$} $hold_text]
            set hold [worst_of [report_to $base.hold_worst.rpt \
                "report_checks -path_delay min -scenes $name -format end -group_path_count 1"]]
            set slew_text [report_to $base.slew.rpt "report_check_types -max_slew -violators -scenes $name"]
            set slow_nets [dict create]
            set slow_pins 0
            foreach line [split $slew_text "\n"] {
                if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
                    set escaped [string map {[ \\[ ] \\]} $pin]
                    dict set slow_nets [get_full_name [get_nets -of_objects [get_pins $escaped]]] 1
                    incr slow_pins
                }
            }
            if {$setup eq "" || $hold eq "" || $slow_pins != [regexp -all -line {\(VIOLATED\)$} $slew_text]} {
                error "unread timing report for $mode at $corner, see $base.*.rpt"
            }
            note [format "%-6s %-6s %-5s setup %7.3f ns, hold %7.3f ns, hold endpoints short %d, nets over 1.0 ns %d" \
                $label $mode $corner $setup $hold $short [dict size $slow_nets]]
            dict incr totals slew [dict size $slow_nets]
            dict incr totals hold $short
            if {$setup < $::setup_margin} {
                dict incr totals setup
            }
        }
    }
    set_mode func
    return $totals
}

# BASE PARASITICS AND COUNTS
extract_corners $base_root
load_parasitics $base_root
count_timing base

# INSTANCES OF THE BASE
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
}
set base_wires [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    dict set base_wires [$net getName] [[$net getWire] getLength]
}

# The cells that the ECO added or resized, each by name.
proc changed_cells {} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::base_cells $name]
            || [lindex [dict get $::base_cells $name] 0] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        }
    }
    return $changed
}

# Places the added and resized cells with every other instance locked, and then gives the others
# their former status back.
proc place_changed {} {
    set changed [dict create]
    foreach inst [changed_cells] {
        dict set changed $inst 1
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $changed $inst]} continue
        set status [$inst getPlacementStatus]
        if {$status ne "LOCKED" && $status ne "FIRM" && $status ne "COVER"} {
            lappend locked $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
    connect_supplies
}

# The signal nets on cells that were added, resized or moved lose their wires, so that the router
# draws them anew from their pins.
proc destroy_touched_wires {} {
    set nets [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::base_cells $name]} {
            lassign [dict get $::base_cells $name] master location orient
            if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]
                && $orient eq [$inst getOrient]} continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            dict set nets $net 1
        }
    }
    set count 0
    foreach net [dict keys $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
        dict set ::destroyed_wires [$net getName] 1
    }
    return $count
}
set destroyed_wires [dict create]

# REPAIR
# Transition and hold are repaired in each mode, and setup only where hold cells took it below zero.
global_route -start_incremental
foreach mode $modes {
    set_mode $mode
    repair_design -slew_margin $slew_margin
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
}
set_mode func
if {[sta::worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
}

# LEFTOVER HOLD ENDPOINTS
# Hold repair can leave a few endpoints in a round. Each gets a delay cell ahead of its pin. The
# sink's dont_touch is lifted for that one insertion, which the tool refuses at a held cell's pin.
set leftovers 0
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -scenes $scene($mode,$corner) -slack_max 0 \
                          -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] ne "input"} continue
            set cell [get_cells -of_objects $pin]
            set held [[sta::sta_to_db_inst $cell] isDoNotTouch]
            if {$held} {
                unset_dont_touch $cell
            }
            insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -buffer_name eco_hold \
                -net_name eco_hold
            if {$held} {
                set_dont_touch $cell
            }
            incr leftovers
        }
    }
}
set_mode func
note "leftover hold endpoints buffered: $leftovers"

# PLACEMENT
place_changed
check_placement -verbose

# INCREMENTAL ROUTE
set destroyed [destroy_touched_wires]
note "nets whose pins changed or moved: [dict size $destroyed_wires], of which $destroyed still had wires"
tee -quiet -file $reports/eco_groute.log [list global_route -end_incremental -verbose]

set drc_report $reports/eco_drc.rpt
detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
    -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1

# ANTENNAS
# Rerouted nets can break the rule again, so diodes and routes take turns until none is left.
set antenna_round 0
while {[check_antennas] > 0 && $antenna_round < $antenna_rounds} {
    incr antenna_round
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    place_changed
    destroy_touched_wires
    detailed_route -bottom_routing_layer $signal_layer_min -top_routing_layer $signal_layer_max \
        -droute_end_iter $route_iterations -output_drc $drc_report -verbose 1
}
note "antenna rounds: $antenna_round"

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# FINAL CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_faults [check_antennas]
check_antennas > $reports/eco_antennas.rpt
report_design_area > $reports/eco_area.rpt

# CHANGES
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] base_master location orient
    if {$base_master ne [$master getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
set removed 0
dict for {name record} $base_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set length [expr {[$net getWire] eq "NULL" ? -1 : [[$net getWire] getLength]}]
    if {![dict exists $base_wires $name] || [dict get $base_wires $name] != $length} {
        incr rerouted
    }
}
set instances [llength [dict keys $base_cells]]
note "cells of the base (no fill): $instances"
note "cells added $added, resized $resized, moved $moved, removed $removed"
note "nets rerouted (new or changed wire length): $rerouted"
note "antenna violations left: $antenna_faults"

# LAYOUT
save_stage
write_def $output_root.def
write_verilog -remove_cells $fill_cells $output_root.v

set views [open $output_root.views w]
foreach lef [layout_lefs] {
    puts $views "lef $lef"
}
puts $views "gds [kit_view gds sg13g2_stdcell.gds]"
foreach master $sram_masters {
    puts $views "gds [kit_view gds $master.gds]"
}
puts $views "lyt $platform_dir/sg13g2.lyt"
puts $views "map $platform_dir/sg13g2.map"
close $views

# PARASITICS AND TIMING OF THE ECO
extract_corners $output_root
load_parasitics $output_root
set totals [count_timing eco]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

set out [open $reports/eco.rpt w]
puts $out "base $::env(FLOW_INPUT)"
puts $out "eco $::env(FLOW_OUTPUT)"
puts $out ""
puts $out [join $report_lines "\n"]
close $out

if {[dict get $totals slew] || [dict get $totals hold] || [dict get $totals setup] || $antenna_faults} {
    error "the ECO leaves $totals and $antenna_faults antenna violations, see $reports/eco.rpt"
}
