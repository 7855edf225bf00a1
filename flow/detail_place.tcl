source [file dirname [info script]]/setup.tcl

# REGIONS
# The regions have kept the arrays and the read registers together through global placement, and
# are dropped now. Cells that repair adds join no group, and the legalizer keeps such cells out of
# every region, so buffers for the array would be pushed hundreds of microns away from their loads.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# HIGH-FANOUT TREES
# The core reset reaches nearly every flop and the APB reset hundreds. Buffering such nets one at a
# time, as electrical repair does, strings long chains of repeaters across the die, so each gets a
# tree first: the sinks are split in halves across x and y in turn until at most fanout_limit remain,
# and each group gets a buffer at its centre, level by level up to the driver. Repair may size the
# tree's buffers but leaves its nets as they are.
proc split_sinks {sinks across} {
    if {[llength $sinks] <= $::fanout_limit} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$across ? 1 : 2}] $sinks]
    set half [expr {[llength $sinks] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {!$across}]] \
        [split_sinks [lrange $sorted $half end] [expr {!$across}]]
}

proc build_tree {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $iterm $x $y]
        }
    }
    set level 0
    set tree_nets {}
    while {[llength $sinks] > $::fanout_limit} {
        set buffer_master [[ord::get_db] findMaster [expr {$level ? $::tree_buffer_upper : $::tree_buffer}]]
        set next {}
        foreach group [split_sinks $sinks 1] {
            set name "[$net getName]_tree_${level}_[llength $next]"
            set buffer [odb::dbInst_create $::block $buffer_master ${name}_buffer]
            set output [odb::dbNet_create $::block $name]
            [$buffer findITerm X] connect $output
            lappend tree_nets $output
            set x 0
            set y 0
            foreach sink $group {
                lassign $sink iterm sink_x sink_y
                $iterm disconnect
                $iterm connect $output
                set x [expr {$x + $sink_x}]
                set y [expr {$y + $sink_y}]
            }
            set x [expr {round($x / [llength $group])}]
            set y [expr {round($y / [llength $group])}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set input [$buffer findITerm A]
            $input connect $net
            lappend next [list $input $x $y]
        }
        set sinks $next
        incr level
    }
    foreach tree_net $tree_nets {
        $tree_net setDoNotTouch 1
    }
    return $level
}

# Placement has already buffered these nets in pieces. The buffers behind each root are taken out
# and their loads go back to the root net before the tree is built.
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc buffer_cone {net} {
    set leaves {}
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && [set output [[$inst findITerm X] getNet]] ne "NULL"} {
            lassign [buffer_cone $output] more_leaves more_buffers
            lappend leaves {*}$more_leaves
            lappend buffers $inst {*}$more_buffers
        } else {
            lappend leaves $iterm
        }
    }
    list $leaves $buffers
}

set roots {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    lassign [net_driver $net] kind driver
    if {$kind eq "cell" && [is_buffer [$driver getInst]]} continue
    lassign [buffer_cone $net] leaves buffers
    if {[llength $leaves] < $tree_fanout} continue
    set pins [lmap iterm $leaves {[$iterm getMTerm] getName}]
    if {"CLK" in $pins || "A_CLK" in $pins} continue
    lappend roots $net $leaves $buffers
}
foreach {net leaves buffers} $roots {
    set old_nets [lmap buffer $buffers {[$buffer findITerm X] getNet}]
    foreach buffer $buffers {
        odb::dbInst_destroy $buffer
    }
    foreach iterm $leaves {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    foreach old $old_nets {
        if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    set levels [build_tree $net]
    puts "TREE [plain_name $net]: [llength $leaves] loads, [llength $buffers] buffers taken out, $levels levels"
}
detailed_placement

# PORT BUFFERS
# Every port but the clocks meets one buffer at its pin, so that the chip sees one known load on
# each input and one known driver on each output. buffer_ports leaves out inputs that a mode holds
# by case analysis, and insert_buffer takes those. Repair must neither remove nor move them.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} continue
    set cells [lmap iterm [$net getITerms] {$iterm getInst}]
    if {[llength $cells] == 0} continue
    if {[llength $cells] == 1 && [[[lindex $cells 0] getMaster] getName] eq $port_buffer} {
        lappend port_buffers [list $bterm [lindex $cells 0]]
        continue
    }
    if {[$bterm getIoType] ne "INPUT"} {
        error "output port [$bterm getName] has no buffer of its own"
    }
    set name port_buffer_[regsub -all {\W} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name ${name}_net
    lappend port_buffers [list $bterm [[lindex [[$bterm getNet] getITerms] 0] getInst]]
}

proc clamp {value low high} {
    expr {min(max($value, $low), $high)}
}

set core [$block getCoreArea]
foreach pair $port_buffers {
    lassign $pair bterm inst
    set pin [$bterm getBBox]
    set master [$inst getMaster]
    set x [clamp [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core xMin] [expr {[$core xMax] - [$master getWidth]}]]
    set y [clamp [expr {([$pin yMin] + [$pin yMax]) / 2}] [$core yMin] [expr {[$core yMax] - [$master getHeight]}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
}
puts "PORT BUFFERS [llength $port_buffers] ports"
detailed_placement

# ELECTRICAL REPAIR
# This buffers the scan enable, the scan chains and long wires.
set_routing_layers -signal $signal_layer_min-$signal_layer_max
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# RESULTS
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_worst_slack -max -digits 3 > $reports/placed_slack.rpt
report_tns -digits 3 >> $reports/placed_slack.rpt
report_checks -path_delay max -group_path_count 1 -format end -corner slow > $reports/placed_groups.rpt
foreach group {clk pclk} {
    report_checks -path_delay max -path_group $group -group_path_count 40 -endpoint_count 1 \
        -unique_paths_to_endpoint -format end -corner slow > $reports/placed_endpoints_$group.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew input_pins} -digits 3 \
    -corner slow > $reports/placed_paths.rpt
report_design_area > $reports/placed_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt

connect_supplies
save_stage
write_def $::env(FLOW_DEF)
