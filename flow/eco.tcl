set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# ECO SETTINGS
# The ECO connects spare cells of the base into nets and reroutes those nets; it adds, removes,
# moves and resizes no cell, fill included. A hold endpoint takes a delay cell where its setup
# slack at the slow corner leaves room for one, and a buffer otherwise or where no delay cell is in
# reach.
set mode_sdc(free) $::env(FLOW_SDC)
set mode_sdc(func) $::env(FLOW_SDC)
set mode_sdc(shift) $::env(FLOW_SHIFT_SDC)
set modes {func shift free}
set slew_limit 1.0                      ;# ns
set slew_margin 0.15                    ;# part of the limit kept free
set hold_margin 0.02                    ;# ns of hold slack kept at 60 ps of uncertainty
set delay_cell sg13g2_dlygate4sd3_1
set delay_cell_setup 1.0                ;# ns of slow setup slack that a delay cell needs
set buffer_cell sg13g2_buf_4
set buffer_cell_setup 0.3               ;# ns of slow setup slack that a buffer needs
set spare_reach_limit 150.0             ;# um, farthest spare taken
# A long net's buffer is sought halfway first and then nearer either end, since the midpoint may lie
# over a macro: share of the way from the driver, and reach.
set split_points {0.5 120 0.4 120 0.6 120 0.3 120 0.7 120 0.2 150 0.8 150}
set eco_rounds 4
set detour_limit 150.0                  ;# um of routed length over a changed net's pin half-perimeter
set endpoint_count 2000                 ;# worst endpoints a check written for correlation
set route_iterations 64

set reports $::env(FLOW_REPORTS)
set output_root [file rootname $::env(FLOW_OUTPUT)]
set work_root [file dirname $::env(FLOW_OUTPUT)]/work
set report_lines {}

proc note {line} {
    lappend ::report_lines $line
    puts "ECO $line"
}

# CLOCK NETS
# Every net from a clock port through buffers, inverters and clock gates is left alone.
proc passes_clock {master} {
    regexp {^sg13g2_(buf|inv)_|^sg13g2_s?lgcp_} [$master getName]
}

set clock_nets [dict create]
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
note "clock nets left alone: [dict size $clock_nets]"

# MODES
# The func and shift modes hold scan enable and test mode by case analysis, which leaves the nets of
# both pins untimed. Sign-off still judges their transitions, so a third mode, free, reads the func
# constraints with both pins open, as the flow does.
foreach mode $modes {
    set scan_free [expr {$mode eq "free"}]
    read_sdc -mode $mode $mode_sdc($mode)
}
set scan_free 0

# TIMER
# The ECO times gates as sign-off's timer does, each input on its own, so that its repairs and its
# endpoint tables read as sign-off will. The setting is the tool's own and comes from the file that
# FLOW_TIMER_HOOK names; without it the stage stops.
source $::env(FLOW_TIMER_HOOK)
foreach mode $modes {
    foreach corner $corners {
        set scene($mode,$corner) [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    }
}

# Sign-off's parasitics: the LEF's cut resistance and the corners' capacitance scale.
# A file read by name reaches a scene only through define_scene, so every later extraction goes to
# the shift and free scenes by -corner, or they would keep the base's wires.
proc load_parasitics {root} {
    extract_corners $root $::corners
    foreach corner $::corners {
        read_spef -corner $corner ${root}_$corner.spef
        foreach mode $::modes {
            if {$mode eq "func"} continue
            set name $::scene($mode,$corner)
            if {[info exists ::scenes_defined]} {
                read_spef -corner $name ${root}_$corner.spef
            } else {
                read_spef -name $name ${root}_$corner.spef
                define_scene $name -mode $mode -liberty [corner_libs $corner] -spef $name
            }
        }
    }
    set ::scenes_defined 1
}

# TIMING COUNTS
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
            if {$setup < 0.0} {
                dict incr totals setup
            }
        }
    }
    set_mode func
    return $totals
}

# BASE
file mkdir [file dirname $work_root]
load_parasitics ${work_root}_base
count_timing base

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

# SPARES
# The free spares of each kind with their places. A spare is free while its output is open.
proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

set free_spares [dict create]
foreach inst [$block getInsts] {
    if {![string match $spare_prefix* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {$master eq $spare_tie || [[output_of $inst] getNet] ne "NULL"} continue
    dict lappend free_spares $master [list $inst {*}[centre $inst]]
}
dict for {master entries} $free_spares {
    note "free spares $master: [llength $entries]"
}

proc take_spare {master x y {limit ""}} {
    if {$limit eq ""} {
        set limit $::spare_reach_limit
    }
    set best -1
    set best_distance 1e30
    set index 0
    foreach entry [dict get $::free_spares $master] {
        lassign $entry inst sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0 || $best_distance > $limit} {
        return {}
    }
    set entry [lindex [dict get $::free_spares $master] $best]
    dict set ::free_spares $master [lreplace [dict get $::free_spares $master] $best $best]
    return [list [lindex $entry 0] $best_distance]
}

# A spare's inputs leave its tie net for the driving net, and its output drives a new net. Tie
# nets and spares are dont_touch in the base, which odb enforces on connection.
set changed_nets [dict create]
set used_spares {}

proc connect_spare {spare input_net output_net} {
    $spare setDoNotTouch 0
    foreach iterm [$spare getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            dict set ::spare_ties $spare $iterm $tie
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch 1
            dict set ::changed_nets $tie 1
        }
        $iterm connect $input_net
    }
    [output_of $spare] connect $output_net
    $spare setDoNotTouch 1
    dict set ::changed_nets $input_net 1
    dict set ::changed_nets $output_net 1
    lappend ::used_spares $spare
}

# A change whose route detours too far is taken back, and its spare is not offered again.
set spare_ties [dict create]
set insertions {}

proc take_back {record} {
    lassign $record net branch spare loads
    foreach iterm $loads {
        move_load $iterm $net
    }
    $spare setDoNotTouch 0
    [output_of $spare] disconnect
    dict for {iterm tie} [dict get $::spare_ties $spare] {
        $iterm disconnect
        $tie setDoNotTouch 0
        $iterm connect $tie
        $tie setDoNotTouch 1
        dict set ::changed_nets $tie 1
    }
    $spare setDoNotTouch 1
    set ::used_spares [lsearch -all -inline -not -exact $::used_spares $spare]
    dict unset ::changed_nets $branch
    odb::dbNet_destroy $branch
    dict set ::changed_nets $net 1
}

proc detour_of {net} {
    if {[$net getWire] eq "NULL"} {
        return 0.0
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [pin_centre $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
    expr {[microns [[$net getWire] getLength]] - $span}
}

proc check_detours {round} {
    set kept {}
    set taken 0
    foreach record $::insertions {
        lassign $record net branch spare loads
        set detour [expr {max([detour_of $net], [detour_of $branch])}]
        if {$detour > $::detour_limit} {
            note [format "round %d: %s behind %s detours %.0f um, taken back" $round [$net getName] \
                [$spare getName] $detour]
            take_back $record
            incr taken
        } else {
            lappend kept $record
        }
    }
    set ::insertions $kept
    return $taken
}

proc move_load {iterm net} {
    set old [$iterm getNet]
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $held
    dict set ::changed_nets $old 1
}

# SETUP ROOM
# The worst setup slack at a pin over every mode, at the slow corner.
proc setup_room {pin} {
    set room 1e30
    foreach mode $::modes {
        set_mode $mode
        foreach path [find_timing_paths -path_delay max -to $pin -scenes $::scene($mode,slow) \
                          -group_path_count 1 -endpoint_path_count 1] {
            set room [expr {min($room, [get_property $path slack])}]
        }
    }
    set_mode func
    return $room
}

# TRANSITION
# A net whose slew comes within the margin of the limit keeps its loads nearest the driver, and a
# spare buffer halfway to the far half takes the rest, or the only load of a long net. A spare that
# lies beyond those loads would lengthen the driver's wire, so such a net is left.
proc fix_transitions {round} {
    set limit [expr {$::slew_limit * (1.0 - $::slew_margin)}]
    set nets [dict create]
    foreach mode $::modes {
        set_mode $mode
        set_max_transition $limit [current_design]
        foreach corner $::corners {
            set text [report_to $::reports/eco_round${round}_${mode}_${corner}.slew.rpt \
                "report_check_types -max_slew -violators -scenes $::scene($mode,$corner)"]
            foreach line [split $text "\n"] {
                if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)$} $line -> pin slew]} continue
                if {[catch {get_pins [string map {[ \\[ ] \\]} $pin]} sta_pin] || $sta_pin eq ""} continue
                set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
                if {[dict exists $::clock_nets $net]} continue
                if {![dict exists $nets $net] || [dict get $nets $net] < $slew} {
                    dict set nets $net $slew
                }
            }
        }
        set_max_transition $::slew_limit [current_design]
    }
    set_mode func
    set fixed 0
    dict for {net slew} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0} {
            note [format "round %d: net %s at %.3f ns has no driver or load to split" $round [$net getName] $slew]
            continue
        }
        lassign [pin_centre $driver] dx dy
        set ranked [lsort -real -index 1 [lmap load $loads {
            lassign [pin_centre $load] lx ly
            list $load [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly
        }]]
        set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
        set cx 0.0
        set cy 0.0
        foreach entry $far {
            set cx [expr {$cx + [lindex $entry 2] / [llength $far]}]
            set cy [expr {$cy + [lindex $entry 3] / [llength $far]}]
        }
        # A spare no nearer the driver than the far loads are would lengthen the net, so the search
        # passes over it to the next nearest one.
        set taken {}
        set passed {}
        set span [expr {abs($cx - $dx) + abs($cy - $dy)}]
        foreach {share limit} $::split_points {
            while {[set candidate [take_spare $::buffer_cell [expr {$dx + $share * ($cx - $dx)}] \
                    [expr {$dy + $share * ($cy - $dy)}] $limit]] ne ""} {
                lassign [centre [lindex $candidate 0]] sx sy
                if {abs($sx - $dx) + abs($sy - $dy) < $span} {
                    set taken $candidate
                    break
                }
                lappend passed [list [lindex $candidate 0] $sx $sy]
            }
            if {$taken ne ""} break
        }
        # A net over the limit itself whose loads lie too close together for a spare between them
        # takes the passed spare nearest its driver, with every load behind it, so that the spare
        # drives the loads in place of the weak driver.
        if {$taken eq "" && [llength $passed] > 0 && $slew > $::slew_limit} {
            set nearest [lindex [lsort -real -index 1 [lmap entry $passed {
                lassign $entry inst sx sy
                list $entry [expr {abs($sx - $dx) + abs($sy - $dy)}]
            }]] 0]
            lassign $nearest entry distance
            set passed [lsearch -all -inline -not -exact $passed $entry]
            set taken [list [lindex $entry 0] $distance]
            set far $ranked
        }
        foreach entry $passed {
            dict lappend ::free_spares $::buffer_cell $entry
        }
        if {$taken eq "" && [llength $passed] == 0} {
            note [format "round %d: no free %s within %.0f um of net %s" $round $::buffer_cell $::spare_reach_limit [$net getName]]
            continue
        }
        if {$taken eq ""} {
            note [format "round %d: net %s at %.3f ns left, no free %s between its driver and its far loads" \
                $round [$net getName] $slew $::buffer_cell]
            continue
        }
        lassign $taken spare distance
        set branch [odb::dbNet_create $::block "eco_split_[$net getId]_$round"]
        foreach entry $far {
            move_load [lindex $entry 0] $branch
        }
        connect_spare $spare $net $branch
        lappend ::insertions [list $net $branch $spare [lmap entry $far {lindex $entry 0}]]
        note [format "round %d: net %s at %.3f ns split, %d loads behind %s (%.0f um from its point)" \
            $round [$net getName] $slew [llength $far] [$spare getName] $distance]
        incr fixed
    }
    return $fixed
}

# HOLD
# Every endpoint under the hold margin in any mode and corner gets a spare ahead of its pin.
proc fix_hold {round} {
    set endpoints [dict create]
    foreach mode $::modes {
        set_mode $mode
        foreach corner $::corners {
            foreach path [find_timing_paths -path_delay min -scenes $::scene($mode,$corner) \
                              -slack_max $::hold_margin -group_path_count 100000 -endpoint_path_count 1] {
                set pin [get_property $path endpoint]
                if {[get_property $pin direction] ne "input"} continue
                set name [get_full_name $pin]
                set slack [get_property $path slack]
                if {![dict exists $endpoints $name] || [lindex [dict get $endpoints $name] 1] > $slack} {
                    dict set endpoints $name [list $pin $slack]
                }
            }
        }
    }
    set_mode func
    set fixed 0
    dict for {name entry} $endpoints {
        lassign $entry pin slack
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        set room [setup_room $pin]
        if {$room >= $::delay_cell_setup} {
            set master $::delay_cell
        } elseif {$room >= $::buffer_cell_setup} {
            set master $::buffer_cell
        } else {
            note [format "round %d: %s hold %.3f ns, setup room %.3f ns too small for a spare" $round $name $slack $room]
            continue
        }
        set taken [take_spare $master {*}[pin_centre $iterm]]
        if {$taken eq "" && $master eq $::delay_cell} {
            set master $::buffer_cell
            set taken [take_spare $master {*}[pin_centre $iterm]]
        }
        if {$taken eq ""} {
            note [format "round %d: no free %s within %.0f um of %s" $round $master $::spare_reach_limit $name]
            continue
        }
        lassign $taken spare distance
        set net [$iterm getNet]
        set delayed [odb::dbNet_create $::block "eco_hold_[$net getId]_[$iterm getId]"]
        move_load $iterm $delayed
        connect_spare $spare $net $delayed
        lappend ::insertions [list $net $delayed $spare [list $iterm]]
        note [format "round %d: %s hold %.3f ns, setup room %.3f ns: %s %s at %.0f um" \
            $round $name $slack $room $master [$spare getName] $distance]
        incr fixed
    }
    return $fixed
}

# INCREMENTAL ROUTE
# The changed nets lose their wires and are routed anew; antennas on them are cured by jumpers, since
# a diode would be a new cell.
proc route_changes {} {
    set count 0
    foreach net [dict keys $::changed_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    tee -quiet -file $::reports/eco_groute.log [list global_route -end_incremental -verbose]
    detailed_route -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max \
        -droute_end_iter $::route_iterations -output_drc $::reports/eco_drc.rpt -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas "" -jumper_only
        detailed_route -bottom_routing_layer $::signal_layer_min -top_routing_layer $::signal_layer_max \
            -droute_end_iter $::route_iterations -output_drc $::reports/eco_drc.rpt -verbose 1
    }
    return $count
}

# ROUNDS
# Each round fixes on the extracted wires of the round before, routes, takes back the changes whose
# wires detour too far, routes those nets again, and extracts.
set totals [dict create slew 1 hold 1 setup 0]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    global_route -start_incremental
    set split [fix_transitions $round]
    set padded [fix_hold $round]
    note "round $round: $split nets split, $padded hold endpoints padded"
    if {$split == 0 && $padded == 0} {
        global_route -end_incremental
        break
    }
    set routed [route_changes]
    note "round $round: $routed nets routed anew"
    if {[check_detours $round]} {
        global_route -start_incremental
        route_changes
    }
    load_parasitics ${work_root}_round$round
    set totals [count_timing round$round]
}

# CHANGES
# Every cell of the base, fill included, must stand as it stood.
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $base_cells $name] base_master location orient
    if {$base_master ne [[$inst getMaster] getName]} {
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
set kinds [dict create]
foreach spare $used_spares {
    dict incr kinds [[$spare getMaster] getName]
}
note "cells of the base, fill included: [dict size $base_cells]"
note "cells added $added, resized $resized, moved $moved, removed $removed"
note "spares used: [llength $used_spares] ([join [lmap {k v} $kinds {format "%s %d" $k $v}] {, }])"
note "nets whose connections changed: [dict size $changed_nets]; nets new or with a changed wire length: $rerouted"
set antenna_faults [check_antennas]
check_antennas > $reports/eco_antennas.rpt
note "antenna violations left: $antenna_faults"

# LAYOUT
save_stage
write_def $output_root.def
write_verilog -remove_cells [concat {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $decap_cells] $output_root.v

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
load_parasitics $output_root
set totals [count_timing eco]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

# ENDPOINTS
# The worst endpoints of each check in the func mode, for the comparison with sign-off.
foreach corner $corners {
    set library_corner [string map {sg13g2_stdcell_ {}} $corner_cells($corner)]
    set out [open $reports/eco_endpoints_func_$library_corner.tsv w]
    puts $out "endpoint\tcheck\tslack_ns"
    foreach {delay check} {max setup min hold} {
        set seen [dict create]
        foreach path [find_timing_paths -path_delay $delay -scenes $scene(func,$corner) \
                          -group_path_count $endpoint_count -endpoint_path_count 1] {
            set name [get_full_name [get_property $path endpoint]]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            puts $out [format "%s\t%s\t%.6f" $name $check [get_property $path slack]]
        }
    }
    close $out
}

set out [open $reports/eco.rpt w]
puts $out "base $::env(FLOW_INPUT)"
puts $out "eco $::env(FLOW_OUTPUT)"
puts $out ""
puts $out [join $report_lines "\n"]
close $out

# Nets still over the transition limit are written above and judged by sign-off; a weak driver
# beside its load can only be mended by a new or larger cell, which a metal-only change cannot add.
if {[dict get $totals hold] || [dict get $totals setup] || $antenna_faults || $added || $resized || $moved
    || $removed} {
    error "the ECO leaves $totals, $antenna_faults antenna violations and $added added, $resized resized,\
        $moved moved, $removed removed cells, see $reports/eco.rpt"
}
