source [file dirname [info script]]/setup.tcl

set reports $::env(FLOW_REPORTS)
set bin 10.0
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc box_of {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc overlaps_in_x {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]}
}

# KEEP-OUTS
# Macros with their halo, the relief boxes at the corners of the banks' pin edges, where global
# routing overflowed, and the channels between each ACS array and the read strips of its two banks,
# which carry the banks' read and write buses.
set macros {}
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    lappend macros [list $inst [list $x0 $y0 $x1 $y1]]
    lappend keepouts [list [expr {$x0 - $macro_keepout}] [expr {$y0 - $macro_keepout}] \
        [expr {$x1 + $macro_keepout}] [expr {$y1 + $macro_keepout}]]
}
set relief 0
foreach blockage [$block getBlockages] {
    lappend keepouts [box_of [$blockage getBBox]]
    incr relief
}
set channels 0
set arrays 0
set strips_of [dict create]
foreach region [$block getRegions] {
    if {[string match wrapper_* [$region getName]]} {
        lappend wrapper_boxes [box_of [lindex [$region getBoundaries] 0]]
    }
}
foreach region [$block getRegions] {
    if {![string match array_* [$region getName]]} continue
    incr arrays
    set array [box_of [lindex [$region getBoundaries] 0]]
    lassign $array ax0 ay0 ax1 ay1
    set above 1e30
    set below -1e30
    foreach box $wrapper_boxes {
        if {![overlaps_in_x $box $array]} continue
        lassign $box wx0 wy0 wx1 wy1
        if {$wy0 >= $ay1} {
            set above [expr {min($above, $wy0)}]
        } elseif {$wy1 <= $ay0} {
            set below [expr {max($below, $wy1)}]
        }
    }
    foreach edge [list $above $below] {
        if {abs($edge) > 1e29} continue
        lappend keepouts [expr {$edge > $ay1 ? [list $ax0 $ay1 $ax1 $edge] : [list $ax0 $edge $ax1 $ay0]}]
        incr channels
    }
}
if {$channels != 2 * $arrays} {
    error "found $channels channels between the $arrays ACS arrays and the banks' read strips, expected [expr {2 * $arrays}]"
}
puts "SPARES keep-outs: [llength $macros] macros, $relief relief boxes, $channels array channels"

proc allowed {x y} {
    if {$x < $::core_x0 + 2.0 || $x > $::core_x1 - 12.0 || $y < $::core_y0 + 2.0 || $y > $::core_y1 - 6.0} {
        return 0
    }
    foreach box $::keepouts {
        if {[inside $x $y $box]} {
            return 0
        }
    }
    return 1
}

# CROWDING
# Cell area from global placement in bins, and the least crowded allowed spot near a point.
array set area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    set key [expr {int(([microns $x] - $core_x0) / $bin)}],[expr {int(([microns $y] - $core_y0) / $bin)}]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[info exists area($key)]} {
        set area($key) [expr {$area($key) + $size}]
    } else {
        set area($key) $size
    }
}

proc crowding {x y} {
    set i0 [expr {int(($x - $::core_x0) / $::bin)}]
    set j0 [expr {int(($y - $::core_y0) / $::bin)}]
    set reach [expr {int($::spare_window / $::bin / 2)}]
    set total 0.0
    for {set i [expr {$i0 - $reach}]} {$i <= $i0 + $reach} {incr i} {
        for {set j [expr {$j0 - $reach}]} {$j <= $j0 + $reach} {incr j} {
            if {[info exists ::area($i,$j)]} {
                set total [expr {$total + $::area($i,$j)}]
            }
        }
    }
    return $total
}

# A cluster stands in a row from its spot, so both of its ends must be allowed.
proc cluster_width {cells} {
    set width 0.0
    set inputs 0
    foreach master_name $cells {
        set master [[ord::get_db] findMaster $master_name]
        set width [expr {$width + [microns [$master getWidth]]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                incr inputs
            }
        }
    }
    set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    expr {$width + $ties * [microns [[[ord::get_db] findMaster $::spare_tie] getWidth]]}
}

proc best_spot {x y search width {band {}}} {
    set best {}
    set best_area 1e30
    for {set dx [expr {-$search}]} {$dx <= $search} {set dx [expr {$dx + $::bin}]} {
        for {set dy [expr {-$search}]} {$dy <= $search} {set dy [expr {$dy + $::bin}]} {
            set sx [expr {$x + $dx}]
            set sy [expr {$y + $dy}]
            if {$band ne "" && ($sy < [lindex $band 0] || $sy > [lindex $band 1])} continue
            if {![allowed $sx $sy] || ![allowed [expr {$sx + $width}] $sy]} continue
            set crowd [expr {[crowding $sx $sy] + 0.01 * (abs($dx) + abs($dy))}]
            if {$crowd < $best_area} {
                set best_area $crowd
                set best [list $sx $sy]
            }
        }
    }
    return $best
}

# CLUSTERS
# Each cluster's cells stand side by side from its spot and take their inputs from its own tie
# cells. Gates and ties are dont_touch, so that no repair sizes, moves into or removes them. Flops
# stay free of it, since the tree builder stops on a dont_touch flop, and keep off the chains with
# their clock tied.
set tie_master [[ord::get_db] findMaster $spare_tie]
set sites {}
set counts [dict create]

proc spare_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    dict incr ::counts $master_name
    return $inst
}

proc add_cluster {kind x y cells} {
    set index [llength $::sites]
    set name "$::spare_prefix$kind$index"
    set ties {}
    set loads 0
    set cx $x
    foreach master_name $cells {
        set part [string map {sg13g2_ {}} $master_name]
        set inst [spare_cell $master_name ${name}_$part[llength $ties]_$loads $cx $y]
        set cx [expr {$cx + [microns [[$inst getMaster] getWidth]]}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$loads % $::spare_tie_fanout == 0} {
                set tie [spare_cell $::spare_tie ${name}_tie[llength $ties] $cx $y]
                set cx [expr {$cx + [microns [[$tie getMaster] getWidth]]}]
                set net [odb::dbNet_create $::block ${name}_tied[llength $ties]]
                [$tie findITerm L_LO] connect $net
                $tie setDoNotTouch 1
                lappend ties $net
            }
            $iterm connect [lindex $ties end]
            incr loads
        }
        if {$master_name ne $::spare_flop} {
            $inst setDoNotTouch 1
        }
    }
    foreach net $ties {
        $net setDoNotTouch 1
    }
    lappend ::sites [list $kind $x $y [expr {[lsearch -glob $cells sg13g2_dly*] >= 0}] \
        [expr {[lsearch $cells [lindex $::spare_kit_cells 0]] >= 0}]]
}

# READ STRIPS
# The delay-line macros' read registers had the narrowest hold at the fast corner, so their strips
# along the pin edge get sites of their own.
set strips 0
foreach entry $macros {
    lassign $entry inst box
    if {![string match *gen_delay* [plain_name $inst]]} continue
    lassign $box x0 y0 x1 y1
    if {[$inst getOrient] eq "MX"} {
        set band [list [expr {$y1 + $macro_keepout}] [expr {$y1 + $macro_keepout + 2 * $spare_window}]]
    } else {
        set band [list [expr {$y0 - $macro_keepout - 2 * $spare_window}] [expr {$y0 - $macro_keepout}]]
    }
    set y [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
    for {set x [expr {$x0 + $spare_strip_pitch / 2}]} {$x < $x1} {set x [expr {$x + $spare_strip_pitch}]} {
        set spot [best_spot $x $y $spare_window [cluster_width $spare_strip_cells] $band]
        if {$spot eq ""} continue
        add_cluster h {*}$spot $spare_strip_cells
        incr strips
    }
}

# LATTICE
# Every other site of every other row also takes the kit for a logic fix, and every other of those
# a scan flop. A kit whose site falls on a keep-out goes to the next site.
set half [expr {$spare_pitch / 2}]
set lattice 0
set kits 0
set dropped 0
set kit_due 0
for {set row 0} {$core_y0 + $half / 2 + $row * $half < $core_y1} {incr row} {
    set y [expr {$core_y0 + $half / 2 + $row * $half}]
    set offset [expr {$row % 2 ? $half : 0.0}]
    for {set column 0} {$core_x0 + $half / 2 + $offset + $column * $spare_pitch < $core_x1} {incr column} {
        set x [expr {$core_x0 + $half / 2 + $offset + $column * $spare_pitch}]
        if {$row % 2 == 0 && $column % 2 == ($row / 2) % 2} {
            set kit_due 1
        }
        set cells $spare_site_cells
        if {$kit_due} {
            lappend cells {*}$spare_kit_cells
            if {$kits % 2 == 0} {
                lappend cells $spare_flop
            }
        }
        set spot [best_spot $x $y $spare_search [cluster_width $cells]]
        if {$spot eq ""} {
            incr dropped
            continue
        }
        if {$kit_due} {
            set kit_due 0
            incr kits
        }
        add_cluster s {*}$spot $cells
        incr lattice
    }
}

# GAPS
# Bins of cells that no delay site reaches within spare_reach, mostly along macro edges and beside
# the keep-outs, get a site at the least crowded spot near them. Sites are looked up in buckets of
# a pitch.
proc bucket_of {x y} {
    return [expr {int($x / $::spare_pitch)}],[expr {int($y / $::spare_pitch)}]
}

proc reach_of {x y flag {span 2}} {
    set best 1e30
    lassign [split [bucket_of $x $y] ,] bi bj
    for {set i [expr {$bi - $span}]} {$i <= $bi + $span} {incr i} {
        for {set j [expr {$bj - $span}]} {$j <= $bj + $span} {incr j} {
            if {![info exists ::buckets($i,$j)]} continue
            foreach site $::buckets($i,$j) {
                lassign $site kind sx sy delays kit
                if {![set $flag]} continue
                set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                if {$distance < $best} {
                    set best $distance
                }
            }
        }
    }
    return $best
}

array set buckets {}
proc index_sites {} {
    array unset ::buckets
    foreach site $::sites {
        lappend ::buckets([bucket_of [lindex $site 1] [lindex $site 2]]) $site
    }
}

index_sites
set gaps 0
foreach key [lsort [array names area]] {
    lassign [split $key ,] i j
    set x [expr {$core_x0 + ($i + 0.5) * $bin}]
    set y [expr {$core_y0 + ($j + 0.5) * $bin}]
    if {[reach_of $x $y delays] <= $spare_reach} continue
    set spot [best_spot $x $y [expr {$spare_reach / 2}] [cluster_width $spare_site_cells]]
    if {$spot eq ""} continue
    add_cluster g {*}$spot $spare_site_cells
    lappend buckets([bucket_of {*}$spot]) [lindex $sites end]
    incr gaps
}

# REACH
# From each bin of standard cells to the nearest delay site and to the nearest kit, along x plus y.
set worst 0.0
set worst_kit 0.0
set beyond 0
set bins 0
set far {}
foreach key [array names area] {
    lassign [split $key ,] i j
    set x [expr {$core_x0 + ($i + 0.5) * $bin}]
    set y [expr {$core_y0 + ($j + 0.5) * $bin}]
    set reach [reach_of $x $y delays]
    set worst [expr {max($worst, $reach)}]
    if {$reach > $spare_reach} {
        lappend far [format "%.0f,%.0f" $x $y]
        incr beyond
    }
    set worst_kit [expr {max($worst_kit, [reach_of $x $y kit 5])}]
    incr bins
}
set cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![string match $spare_prefix* [$inst getName]]} {
        incr cells
    }
}

set total 0
set spare_area 0.0
set report [open $reports/spares.rpt w]
dict for {master count} $counts {
    set m [[ord::get_db] findMaster $master]
    set spare_area [expr {$spare_area + $count * [microns [$m getWidth]] * [microns [$m getHeight]]}]
    incr total $count
    puts $report [format "%-24s %5d" $master $count]
}
set lines [list \
    "sites: $strips read strip, $lattice lattice ($kits with the kit), $gaps gap, $dropped lattice points dropped" \
    [format "spare cells %d (%.2f%% of the %d cells placed so far, before the tree and repair), %.0f um2" \
        $total [expr {100.0 * $total / ($cells + $total)}] [expr {$cells + $total}] $spare_area] \
    [format "reach to a delay site: worst %.1f um, %d of %d bins of %.0f um beyond %.0f um" $worst $beyond $bins $bin $spare_reach] \
    [format "reach to a kit: worst %.1f um" $worst_kit]]
foreach line $lines {
    puts $report $line
    puts "SPARES $line"
}
puts $report "bins beyond reach: [lrange [lsort $far] 0 199]"
close $report

connect_supplies
save_stage
