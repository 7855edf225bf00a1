source [file dirname [info script]]/setup.tcl

# CLOCK TREE SETTINGS
set trunk_buffer sg13g2_buf_16
set trunk_stages 3
set clock_root_buffer sg13g2_buf_16
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_cluster_size 8                ;# the kit's fanout limit

# SRAM CLOCK SETTINGS
set sram_advance 0.7                    ;# ns at the slow corner, about 0.3 ns at the fast one
set sram_tap_buffer sg13g2_buf_8
set sram_tap_rounds 5
set sram_tap_tolerance 0.08
set sram_tap_reach 300.0                ;# um from the tap's driver to the SRAM clock pin

# REPAIR SETTINGS
set hold_margin 0.1

set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $signal_layer_min-$signal_layer_max

# PLACEMENT REGIONS
# The regions held the Viterbi arrays and the wrapper strips together through placement. New clock
# and repair buffers belong to no region and would be kept out of them, which left the array's leaf
# buffers up to 400 um from their registers, so the regions are dropped from here on.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# SRAM CLOCK PINS
# The SRAMs are taken off the clock while the tree is built and joined to it afterwards at an
# earlier point, so that they stay out of the balancing.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm A_CLK]
        if {[plain_name [$iterm getNet]] ne "clk"} {
            error "[plain_name $inst]/A_CLK is not on clk"
        }
        $iterm disconnect
        lappend sram_pins $iterm
    }
}

# TRUNK
# A straight trunk of fixed buffers carries clk from its pin at the south edge up the central
# channel to the die centre, where the tree starts. Only the last trunk net is left to the tree
# builder, which would otherwise move the trunk buffers and add its own ahead of them.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set die [$block getDieArea]
set trunk_bottom [$pin_box yMax]
set trunk_top [expr {([$die yMin] + [$die yMax]) / 2}]
set loads {}
foreach iterm [$port_net getITerms] {
    lappend loads $iterm
}
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set net $port_net
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set inst [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$stage]
    set output [odb::dbNet_create $block clk_trunk_$stage]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    set y [expr {$trunk_bottom + ($trunk_top - $trunk_bottom) * ($stage - 1) / ($trunk_stages - 1)}]
    $inst setLocation [expr {$trunk_x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set net $output
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
connect_supplies
detailed_placement
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set_dont_touch [get_cells clk_trunk_buffer_$stage]
    if {$stage < $trunk_stages} {
        set_dont_touch [get_nets clk_trunk_$stage]
    }
}

# TREE
set tree_options {}
if {$tree_max_skew ne ""} {
    lappend tree_options -max_skew $tree_max_skew
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size {*}$tree_options

# The trunk nets are free again once the tree stands, so that SRAM taps may hang on them.
for {set stage 1} {$stage < $trunk_stages} {incr stage} {
    unset_dont_touch [get_nets clk_trunk_$stage]
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# SRAM TAPS
# Each SRAM clock pin gets its own buffer beside the pin, because the macros allow only 0.38 ns of
# clock slew at the fast corner. The buffer is driven from the nearest tree net whose predicted
# arrival lies within half of sram_tap_tolerance of the register mean less sram_advance, or, where
# none does, from the net that comes nearest to that arrival. A net beyond sram_tap_reach is reached through a relay
# buffer that stands at its driver, so that the long wire loads no other branch. Each tap keeps
# within the fanout limit. The stage delay is predicted by distance, and each SRAM keeps the error
# of its last round as an offset for the next.
proc arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc passes_clock {inst} {
    regexp {^sg13g2_(buf_\d+|[a-z]*lgcp_\d+)$} [[$inst getMaster] getName]
}

proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::dbu)}
}

proc driver_pin {net} {
    lassign [net_driver $net] kind driver
    return "[plain_name [$driver getInst]]/[[$driver getMTerm] getName]"
}

# The ungated tree nets of clk, and the mean arrival at its registers through every branch.
proc tree_nets {root} {
    set nets {}
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [output_net $inst]
                lappend nets $output
                lappend work $output
            }
        }
    }
    return $nets
}

proc register_mean {root} {
    set total 0.0
    set count 0
    set work [list $root]
    while {[llength $work]} {
        set net [lindex $work 0]
        set work [lrange $work 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[passes_clock $inst]} {
                lappend work [output_net $inst]
            } elseif {![[$inst getMaster] isBlock]} {
                set total [expr {$total + [arrival "[plain_name $inst]/[[$iterm getMTerm] getName]"]}]
                incr count
            }
        }
    }
    expr {$total / $count}
}

# The buffer goes just outside the keep-out, in front of the pin.
proc tap_site {iterm} {
    set macro [[$iterm getInst] getBBox]
    lassign [box_centre [$iterm getBBox]] x y
    set clearance [expr {round(($::macro_keepout + 2.0) * $::dbu)}]
    if {$y - [$macro yMin] < [$macro yMax] - $y} {
        set y [expr {[$macro yMin] - $clearance}]
    } else {
        set y [expr {[$macro yMax] + $clearance}]
    }
    list $x $y
}

proc place_at {inst location} {
    lassign $location x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set tap_master [[ord::get_db] findMaster $sram_tap_buffer]
set relay_master [[ord::get_db] findMaster $clock_root_buffer]
set tap_fixed 0.12
set tap_relay 0.12
set tap_per_mm 0.25

proc release_tap {index} {
    set inst [$::block findInst sram_clock_buffer_$index]
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    set relay [$::block findInst sram_relay_buffer_$index]
    if {$relay ne "NULL"} {
        set relay_net [output_net $relay]
        odb::dbInst_destroy $relay
        odb::dbNet_destroy $relay_net
    }
}

proc connect_tap {index net relayed location} {
    release_tap $index
    set input [[$::block findInst sram_clock_buffer_$index] findITerm A]
    if {$relayed} {
        set relay [odb::dbInst_create $::block $::relay_master sram_relay_buffer_$index]
        set relay_net [odb::dbNet_create $::block sram_relay_$index]
        $relay_net setSigType CLOCK
        [$relay findITerm A] connect $net
        [$relay findITerm X] connect $relay_net
        $input connect $relay_net
        place_at $relay $location
    } else {
        $input connect $net
    }
}

set sram_count [llength $sram_pins]
for {set index 0} {$index < $sram_count} {incr index} {
    set iterm [lindex $sram_pins $index]
    set inst [odb::dbInst_create $block $tap_master sram_clock_buffer_$index]
    set output [odb::dbNet_create $block sram_clock_$index]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $iterm connect $output
    place_at $inst [tap_site $iterm]
    set offset($index) 0.0
    set tried($index) {}
    set error($index) inf
}
detailed_placement

set register_mean [register_mean $port_net]
set sram_target [expr {$register_mean - $sram_advance}]
set candidates {}
foreach net [tree_nets $port_net] {
    lassign [net_driver $net] kind driver
    lappend candidates [list $net [box_centre [$driver getBBox]] [arrival [driver_pin $net]]]
}

# Each round moves only the taps still off target, to a net that they have not tried.
for {set round 1} {$round <= $sram_tap_rounds} {incr round} {
    for {set index 0} {$index < $sram_count} {incr index} {
        if {abs($error($index)) <= $sram_tap_tolerance} continue
        release_tap $index
        set site [box_centre [[$block findInst sram_clock_buffer_$index] getBBox]]
        set best ""
        foreach candidate $candidates {
            lassign $candidate net location net_arrival
            if {[fanout $net] >= $fanout_limit} continue
            if {[lsearch -exact -index 0 $tried($index) $net] >= 0} continue
            set reach [distance $location $site]
            set relayed [expr {$reach > $sram_tap_reach}]
            set delay [expr {$tap_fixed + $tap_per_mm * $reach / 1000.0 + $offset($index) + $relayed * $tap_relay}]
            set miss [expr {abs($net_arrival + $delay - $sram_target)}]
            # Within half the tolerance the nearest net wins, since its wire is the tap's power.
            set rank [expr {$miss <= $sram_tap_tolerance / 2 ? $reach / 1e6 : 1.0 + $miss}]
            if {$best eq "" || $rank < [lindex $best 0]} {
                set best [list $rank $net $relayed $location [expr {$net_arrival + $delay}]]
            }
        }
        lassign $best rank net relayed location predicted($index)
        connect_tap $index $net $relayed $location
        set choice($index) [list $net $relayed $location]
    }
    detailed_placement
    estimate_parasitics -placement

    set worst 0.0
    for {set index 0} {$index < $sram_count} {incr index} {
        set measured [arrival [plain_name [[lindex $sram_pins $index] getInst]]/A_CLK]
        if {abs($error($index)) > $sram_tap_tolerance} {
            set offset($index) [expr {$offset($index) + $measured - $predicted($index)}]
            lappend tried($index) [list {*}$choice($index) [expr {$measured - $sram_target}]]
        }
        set error($index) [expr {$measured - $sram_target}]
        set worst [expr {max($worst, abs($error($index)))}]
    }
    puts [format "SRAM TAPS round %d: target %.3f ns, worst error %.3f ns" $round $sram_target $worst]
    if {$worst <= $sram_tap_tolerance} break
}

# Every tap that is still off target goes back to the best net that it tried and that still has
# room under the fanout limit.
set moved 0
for {set index 0} {$index < $sram_count} {incr index} {
    if {abs($error($index)) <= $sram_tap_tolerance} continue
    set current [[[$block findInst sram_clock_buffer_$index] findITerm A] getNet]
    set relay [$block findInst sram_relay_buffer_$index]
    if {$relay ne "NULL"} {
        set current [[$relay findITerm A] getNet]
    }
    release_tap $index
    set ranked [lsort -real -index 3 [lmap entry $tried($index) {
        lreplace $entry 3 3 [expr {abs([lindex $entry 3])}]
    }]]
    foreach entry $ranked {
        lassign $entry net relayed location
        if {$net eq $current || [fanout $net] < $fanout_limit} break
    }
    connect_tap $index $net $relayed $location
    incr moved
}
if {$moved} {
    detailed_placement
    estimate_parasitics -placement
}
set worst 0.0
for {set index 0} {$index < $sram_count} {incr index} {
    set measured [arrival [plain_name [[lindex $sram_pins $index] getInst]]/A_CLK]
    set worst [expr {max($worst, abs($measured - $sram_target))}]
    set tap [$block findInst sram_clock_buffer_$index]
    set_dont_touch [get_cells sram_clock_buffer_$index]
    set relay [$block findInst sram_relay_buffer_$index]
    if {$relay ne "NULL"} {
        set tap $relay
        set_dont_touch [get_cells sram_relay_buffer_$index]
    }
    set net [[$tap findITerm A] getNet]
    if {[fanout $net] > $fanout_limit} {
        error "SRAM tap $index leaves [plain_name $net] with fanout [fanout $net]"
    }
}
set tap_wire 0.0
for {set index 0} {$index < $sram_count} {incr index} {
    set tap [$block findInst sram_clock_buffer_$index]
    set relay [$block findInst sram_relay_buffer_$index]
    set net [[[expr {$relay ne "NULL" ? $relay : $tap}] findITerm A] getNet]
    lassign [net_driver $net] kind driver
    set tap_wire [expr {$tap_wire + [distance [box_centre [$driver getBBox]] [box_centre [$tap getBBox]]]}]
}
puts [format "SRAM TAPS final: target %.3f ns, worst error %.3f ns, %.1f mm from tree nets to taps" \
    $sram_target $worst [expr {$tap_wire / 1000.0}]]

# TIMING REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
connect_supplies
check_placement -verbose

# CLOCK LEAVES
# The tree builder gives every leaf a large buffer, whose internal power is most of the tree's. On
# global routes each leaf of clk takes leaf_buffer instead, and goes back to its own size where a
# register behind it would then be clocked later than the latest register before. The SRAM taps,
# the trunk and the clock gates' buffers keep their sizes.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations
estimate_parasitics -global_routing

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

proc register_range {pins} {
    set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    list [lindex $arrivals 0] [lindex $arrivals end]
}

set leaves {}
set work [list $port_net]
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
lassign [register_range $all_registers] earliest_before latest_before
set resized {}
foreach leaf $leaves {
    set master [[$leaf getMaster] getName]
    if {$master in $clock_buffers} {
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

# The route stage routes globally again from scratch, so the guides are not saved.
foreach net [$block getNets] {
    $net clearGuides
}
connect_supplies

# RESULTS
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports/cts_slack.rpt
report_tns -digits 3 >> $reports/cts_slack.rpt
foreach corner $corners {
    report_checks -path_delay max -group_path_count 1 -format end -corner $corner > $reports/cts_setup_$corner.rpt
    report_checks -path_delay min -group_path_count 1 -format end -corner $corner > $reports/cts_hold_$corner.rpt
}
report_design_area > $reports/cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

save_stage
