source [file dirname [info script]]/setup.tcl

set reports $::env(FLOW_REPORTS)
set plan_file [file join $flow_dir $decap_plan]

# PLAN
# Capacitance needed by tile, from the plan's table.
set plan {}
set channel [open $plan_file]
set header {}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set fields [split $line ,]
    if {$header eq ""} {
        set header $fields
        continue
    }
    set row [dict create]
    foreach key $header value $fields {
        dict set row $key $value
    }
    lappend plan $row
}
close $channel
if {[llength $plan] == 0} {
    error "no tiles in $plan_file"
}
set die [$block getDieArea]
set tiles_x [expr {int(ceil([microns [$die xMax]] / $decap_tile))}]
set tiles_y [expr {int(ceil([microns [$die yMax]] / $decap_tile))}]
if {[llength $plan] != $tiles_x * $tiles_y} {
    error "the plan has [llength $plan] tiles, the die $tiles_x x $tiles_y"
}

# KEEP-OUTS
# Macros with their halo and the relief boxes keep their pins' access, and a margin around each
# spare cell keeps its pins open for a metal-only change.
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[microns [$box xMin]] - $macro_keepout}] [expr {[microns [$box yMin]] - $macro_keepout}] \
            [expr {[microns [$box xMax]] + $macro_keepout}] [expr {[microns [$box yMax]] + $macro_keepout}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# FREE SITES
# Every row's occupied spans, in sites; each cell is widened by the margin that keeps room beside
# it for antenna diodes and the router's access to its pins. Macros split the rows, so one y holds
# several row segments, each with its own origin.
set site_width 0
set segments_by_y [dict create]
set segment_count 0
foreach row [$block getRows] {
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] x y
    dict lappend segments_by_y $y [list $segment_count $x [$row getSiteCount] [$row getOrient]]
    incr segment_count
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

array set spans {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set margin [expr {[string match $spare_prefix* [$inst getName]] ? $decap_spare_margin : $decap_cell_margin}]
    if {[$master isBlock]} {
        set margin 0
    }
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        if {![dict exists $segments_by_y $y]} continue
        foreach segment [dict get $segments_by_y $y] {
            lassign $segment index origin count
            if {[$box xMax] <= $origin || [$box xMin] >= $origin + $count * $site_width} continue
            set first [expr {max(0, ([$box xMin] - $origin) / $site_width - $margin)}]
            set last [expr {min($count, ([$box xMax] - $origin + $site_width - 1) / $site_width + $margin)}]
            lappend spans($index) [list $first $last]
        }
    }
}

proc allowed {x0 y0 x1 y1} {
    foreach box $::keepouts {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return 0
        }
    }
    return 1
}

# Free runs of sites, as {tile x y sites orient}, each run cut at tile edges.
set tile_dbu [expr {round($decap_tile * $dbu)}]
set runs [dict create]
dict for {y segments} $segments_by_y {
    foreach segment $segments {
        lassign $segment index origin count orient
        set taken [lsort -integer -index 0 [expr {[info exists spans($index)] ? $spans($index) : {}}]]
        lappend taken [list $count $count]
        set next 0
        foreach span $taken {
            lassign $span first last
            set start $next
            while {$start < $first} {
                set x [expr {$origin + $start * $site_width}]
                set tile_x [expr {$x / $tile_dbu}]
                set edge [expr {($tile_x + 1) * $tile_dbu}]
                set stop [expr {min($first, ($edge - $origin) / $site_width)}]
                if {$stop <= $start} {
                    set stop [expr {$start + 1}]
                }
                set key $tile_x,[expr {$y / $tile_dbu}]
                dict lappend runs $key [list $x $y [expr {$stop - $start}] $orient]
                set start $stop
            }
            set next [expr {max($next, $last)}]
        }
    }
}

# PLACEMENT
# Tiles take decaps in order of need per unit of free area, the densest first, until the tile's
# need is met or its free sites are used.
set decap_masters {}
foreach name $decap_cells {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "no master $name"
    }
    lappend decap_masters [list $master [expr {[$master getWidth] / $site_width}] [dict get $decap_capacitance $name]]
}

set order {}
foreach row $plan {
    set tile_x [expr {int(round([dict get $row x0] / $decap_tile))}]
    set tile_y [expr {int(round([dict get $row y0] / $decap_tile))}]
    set need [dict get $row need_pf]
    set free 0
    set key $tile_x,$tile_y
    if {[dict exists $runs $key]} {
        foreach run [dict get $runs $key] {
            incr free [lindex $run 2]
        }
    }
    lappend order [list $key $need [expr {$free > 0 ? $need / $free : 0.0}] [dict get $row region]]
}
set order [lsort -real -decreasing -index 2 $order]

set count 0
array set placed_by {}
proc place_decap {master x y orient} {
    set inst [odb::dbInst_create $::block $master ${::decap_prefix}$::count]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr ::count
    set name [$master getName]
    set ::placed_by($name) [expr {[info exists ::placed_by($name)] ? $::placed_by($name) + 1 : 1}]
}

set leftover [dict create]
set extra [dict create]
set extra_cells [dict create]
set results {}
foreach entry $order {
    lassign $entry key need density region
    set capacity 0.0
    set placed 0.0
    set cells 0
    if {[dict exists $runs $key]} {
        foreach run [dict get $runs $key] {
            lassign $run x y sites orient
            lassign [split $key ,] tile_x tile_y
            foreach candidate $decap_masters {
                lassign $candidate master width farads
                while {$sites >= $width} {
                    set x1 [expr {$x + $width * $site_width}]
                    if {![allowed [microns $x] [microns $y] [microns $x1] [microns [expr {$y + $row_height}]]]} {
                        set x [expr {$x + $site_width}]
                        incr sites -1
                        continue
                    }
                    set capacity [expr {$capacity + $farads}]
                    if {$placed < $need} {
                        place_decap $master $x $y $orient
                        set placed [expr {$placed + $farads}]
                        incr cells
                    } else {
                        dict lappend leftover $key [list $master $x $y $orient $farads]
                    }
                    set x $x1
                    incr sites -$width
                }
            }
        }
    }
    lappend results [list $key $region $need $capacity $placed $cells]
}

# A tile short of its need draws on its neighbours too, over the rails and straps, so the free
# sites of every tile beside a short one are filled as well.
set filled 0
foreach result $results {
    lassign $result key region need capacity placed cells
    if {$placed + 1e-6 >= $need} continue
    lassign [split $key ,] tile_x tile_y
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set neighbour [expr {$tile_x + $dx}],[expr {$tile_y + $dy}]
            if {![dict exists $leftover $neighbour]} continue
            foreach slot [dict get $leftover $neighbour] {
                lassign $slot master x y orient farads
                place_decap $master $x $y $orient
                dict set extra $neighbour [expr {[dict exists $extra $neighbour] ? [dict get $extra $neighbour] + $farads : $farads}]
                dict set extra_cells $neighbour [expr {[dict exists $extra_cells $neighbour] ? [dict get $extra_cells $neighbour] + 1 : 1}]
                incr filled
            }
            dict unset leftover $neighbour
        }
    }
}
puts "DECAP $filled cells beside tiles short of their need"

set report [open $reports/decap_tiles.tsv w]
puts $report "tile\tregion\tneed_pf\tcapacity_pf\tplaced_pf\tcells"
foreach result $results {
    lassign $result key region need capacity placed cells
    if {[dict exists $extra $key]} {
        set placed [expr {$placed + [dict get $extra $key]}]
        incr cells [dict get $extra_cells $key]
    }
    puts $report [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%d" $key $region $need $capacity $placed $cells]
}
close $report
puts "DECAP placed $count cells: [array get placed_by]"

# CHECKS
connect_supplies
check_placement -verbose
save_stage
