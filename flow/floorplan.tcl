source [file dirname [info script]]/setup.tcl

proc snap {value pitch} {
    expr {ceil($value / $pitch - 1e-9) * $pitch}
}

# MACROS BY QUERY
# Macros are found by master and by the generate prefix of their unit, so that the names below
# u_pass may change without touching this script.
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Names sort in dictionary order, so gen_pass[10] follows gen_pass[9].
proc macros_of {master_pattern name_pattern} {
    set found {}
    foreach inst $::macros {
        if {[string match $master_pattern [[$inst getMaster] getName]] && [regexp $name_pattern [plain_name $inst]]} {
            lappend found [list [plain_name $inst] $inst]
        }
    }
    lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}
}

proc generate_index {inst prefix} {
    regexp "^${prefix}\\\[(\\d+)\\\]" [plain_name $inst] -> index
    return $index
}

# The netlist names registers after the RTL but not the gates between them. A unit's cells are its
# named cells and every gate whose outputs feed only cells of the unit, found backwards from them.
proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    return $area
}

proc unit_cells {prefix taken} {
    set unit {}
    set work {}
    foreach inst [$::block getInsts] {
        if {[string first $prefix [plain_name $inst]] == 0 && ![[$inst getMaster] isBlock] && ![dict exists $taken $inst]} {
            dict set unit $inst 1
            lappend work $inst
        }
    }
    while {[llength $work]} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set gate [$driver getInst]
                if {[dict exists $unit $gate] || [dict exists $taken $gate]} continue
                set master [$gate getMaster]
                if {[$master isBlock] || [$master isSequential]} continue
                set inside 1
                foreach output [$gate getITerms] {
                    if {![$output isOutputSignal] || [set load_net [$output getNet]] eq "NULL"} continue
                    if {[llength [$load_net getBTerms]]} {
                        set inside 0
                    }
                    foreach load [$load_net getITerms] {
                        if {[$load isInputSignal] && ![dict exists $unit [$load getInst]]} {
                            set inside 0
                        }
                    }
                }
                if {$inside} {
                    dict set unit $gate 1
                    lappend work $gate
                }
            }
        }
    }
    dict keys $unit
}

proc group_region {name box insts} {
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [expr {round($x0 * $::dbu)}] [expr {round($y0 * $::dbu)}] \
        [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}]
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
}

# Each wrapper's read register and its gates go in a strip along the pin edge of the macro, beyond
# the keep-out, so that the read path from A_DOUT is a short wire. The 256-word macros are read in
# one cycle and have no time for a long one.
proc wrapper_cells {inst} {
    set cells {}
    foreach cell [unit_cells [string range [plain_name $inst] 0 end-7] {}] {
        if {[$cell getGroup] eq "NULL"} {
            lappend cells $cell
        }
    }
    return $cells
}

proc strip_height {inst cells} {
    set width [microns [[$inst getMaster] getWidth]]
    set height [snap [expr {[cell_area $cells] / ($::wrapper_density * $width)}] $::row_height]
    expr {max(2 * $::row_height, $height)}
}

proc wrapper_strip {inst cells} {
    set box [$inst getBBox]
    set height [strip_height $inst $cells]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {[microns [$box yMin]] - $::macro_keepout}]
        set y0 [expr {$y1 - $height}]
    } else {
        set y0 [expr {[microns [$box yMax]] + $::macro_keepout}]
        set y1 [expr {$y0 + $height}]
    }
    group_region wrapper_[$inst getId] [list [microns [$box xMin]] $y0 [microns [$box xMax]] $y1] $cells
    lappend ::stripped [$inst getId]
}

set pass_indexes [lsort -integer -unique [lmap inst [macros_of * {^gen_pass\[}] {generate_index $inst gen_pass}]]
set feedback_indexes [lsort -integer -unique [lmap inst [macros_of * {^gen_feedback\[}] {generate_index $inst gen_feedback}]]
set delay_indexes [lsort -integer -unique [lmap inst [macros_of * {^gen_delay\[}] {generate_index $inst gen_delay}]]
set passes [llength $pass_indexes]
if {$passes < 2 || [llength $feedback_indexes] != $passes - 1 || [llength $delay_indexes] != $passes - 1} {
    error "expected one feedback path and one delay line between passes, found passes $pass_indexes, feedback $feedback_indexes, delay $delay_indexes"
}

set row_macros [macros_of RM_IHPSG13_1P_512x64* {^gen_delay\[}]
set row_master [[lindex $row_macros 0] getMaster]
set row_macro_width [microns [$row_master getWidth]]
set row_macro_height [microns [$row_master getHeight]]
set bank_master [[lindex [macros_of RM_IHPSG13_1P_256x64* {^gen_pass\[}] 0] getMaster]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# OUTLINE
# Each configuration's outline is a setting, held once released so that the chip's floorplan keeps
# its slot. The core inside it must still start near the target utilization.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set row_height [microns [$site getHeight]]

lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, aspect %.3f, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $utilization}]]
if {abs($utilization - $core_utilization) > $core_utilization_tolerance} {
    error [format "the outline gives %.2f%% starting utilization, the target is %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $die_margin $die_margin [expr {$die_margin + $core_width}] [expr {$die_margin + $core_height}]]

# The core snaps inwards to the site grid, and every place below counts from the core as made.
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# TRACKS
# Metal1 to Metal5 take the cell grid (0.48 um across, 0.42 um along the rows), which the platform's
# tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACRO SLOTS
# Every slot is a lower-left corner and an orientation. North and head macros are R0 and south and
# foot macros MX, so that their pins, which lie on the bottom edge, face the logic between them.
set reint_master [[lindex [macros_of RM_IHPSG13_1P_512x32* {^gen_feedback\[}] 0] getMaster]
set reint_width [microns [$reint_master getWidth]]
set reint_height [microns [$reint_master getHeight]]

proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# The rows along the edges, the heads and the columns' places follow the pass count, each in an
# arrangement of its own (flow/floorplan_passes_N.tcl). An arrangement places the row macros and
# sets bank_x (each column's west edge), foot_y, stack_bottom and stack_top (the column's foot and
# the span left for its Viterbi sandwich), band_top (the top of the west and east pin bands),
# apb_channel and south_channel (the north and south pin ranges) and clk_x.
set arrangement [file join [file dirname [info script]] floorplan_passes_$passes.tcl]
if {![file exists $arrangement]} {
    error "the floorplan has no arrangement for $passes passes"
}
source $arrangement

# PASS COLUMNS
# In each column the survivor banks face the add-compare-select array between them: bank A above
# it (R0, pins down) and bank B below it (MX, pins up). The deinterleaver and codeword buffer sit at
# the foot of the column with their pins up towards the Reed-Solomon logic. What height the column
# has beyond its macros goes to the two channels between the banks' read registers and the array.

set stripped {}
set column 0
foreach pass $pass_indexes {
    set prefix "^gen_pass\\\[$pass\\\]\\."
    set column_x [lindex $bank_x $column]
    set column_centre [expr {$column_x + $bank_width / 2.0}]

    set banks [macros_of RM_IHPSG13_1P_256x64* $prefix]
    set bank_a [lsearch -inline -glob [lmap b $banks {list [plain_name $b] $b}] {*bank_a*}]
    set bank_b [lsearch -inline -glob [lmap b $banks {list [plain_name $b] $b}] {*bank_b*}]
    if {[llength $banks] != 2} {
        error "pass $pass has [llength $banks] survivor banks, expected 2"
    }
    if {$bank_a eq "" || $bank_b eq ""} {
        lassign $banks bank_a bank_b
    } else {
        set bank_a [lindex $bank_a 1]
        set bank_b [lindex $bank_b 1]
    }

    # The array is every cell of the Viterbi unit, whose prefix the two banks share, but for the
    # banks' own wrappers.
    set viterbi_prefix ""
    foreach a [split [plain_name $bank_a] .] b [split [plain_name $bank_b] .] {
        if {$a ne $b} break
        append viterbi_prefix $a.
    }
    set taken {}
    foreach bank [list $bank_a $bank_b] {
        foreach inst [unit_cells [string range [plain_name $bank] 0 end-7] $taken] {
            dict set taken $inst 1
        }
    }
    set array_cells [unit_cells $viterbi_prefix $taken]
    set array_area [cell_area $array_cells]
    set array_height [expr {$array_area / ($array_density * $bank_width)}]
    set array_height [expr {min(max($array_height, $array_height_min), $array_height_max)}]
    set array_height [snap $array_height $row_height]
    set cells_a [wrapper_cells $bank_a]
    set cells_b [wrapper_cells $bank_b]
    set strip_a [strip_height $bank_a $cells_a]
    set strip_b [strip_height $bank_b $cells_b]
    set channel [expr {($stack_top - $stack_bottom - 2 * $bank_height - 2 * $macro_keepout - $strip_a - $strip_b - $array_height) / 2.0}]
    if {$channel < $bank_channel_min} {
        error "pass $pass: the column leaves [format %.1f $channel] um between banks and array, the core is too low"
    }
    set array_bottom [snap [expr {$stack_bottom + $bank_height + $macro_keepout + $strip_b + $channel}] $row_height]
    set array_top [expr {$array_bottom + $array_height}]
    set column_array_bottom($column) $array_bottom
    group_region array_$pass [list $column_x $array_bottom [expr {$column_x + $bank_width}] $array_top] $array_cells
    place_fixed $bank_a $column_x [expr {$stack_top - $bank_height}] R0
    place_fixed $bank_b $column_x $stack_bottom MX
    wrapper_strip $bank_a $cells_a
    wrapper_strip $bank_b $cells_b

    # Global routing overflowed on Metal2 where bank B's pin edge meets the channels beside it, so the
    # cells beside both corners of that edge are held to a lower density.
    set pin_edge [expr {$stack_bottom + $bank_height}]
    foreach x [list [expr {$column_x - $macro_keepout - $corner_relief}] [expr {$column_x + $bank_width + $macro_keepout}]] {
        create_blockage -region [list $x [expr {$pin_edge - $corner_relief}] [expr {$x + $corner_relief}] \
            [expr {$pin_edge + $macro_keepout + $strip_b + $corner_relief}]] -max_density $corner_density
    }
    puts [format "FLOORPLAN pass %d array %s* %d cells %.0f um2 in %.1f x %.1f um, bank channels %.1f um" \
        $pass $viterbi_prefix [llength $array_cells] $array_area $bank_width $array_height $channel]

    set deint [macros_of RM_IHPSG13_1P_512x32* $prefix]
    set buffer [macros_of RM_IHPSG13_1P_256x16* $prefix]
    if {[llength $deint] != 1 || [llength $buffer] != 1} {
        error "pass $pass needs one deinterleaver and one codeword buffer macro"
    }
    set deint_width [microns [[$deint getMaster] getWidth]]
    set buffer_width [microns [[$buffer getMaster] getWidth]]
    set foot_x [expr {$column_centre - ($deint_width + 2 * $macro_keepout + $buffer_width) / 2.0}]
    place_fixed $deint $foot_x $foot_y MX
    place_fixed $buffer [expr {$foot_x + $deint_width + 2 * $macro_keepout}] $foot_y MX
    incr column
}

foreach inst $macros {
    if {![$inst isPlaced]} {
        error "macro [plain_name $inst] ([[$inst getMaster] getName]) has no place in the floorplan"
    }
}

# WRAPPER STRIPS
foreach inst $macros {
    if {[$inst getId] ni $stripped} {
        wrapper_strip $inst [wrapper_cells $inst]
    }
}

# DECODER AND REINTERLEAVER REGIONS
# With logic_regions set, the deinterleaver logic of the outer columns is held below its array, near
# the foot macros that it reads and writes. So is the last pass's Reed-Solomon logic, which may also
# use the column channels on either side up to half the die's height. The reinterleaver into the last
# pass takes the head-row gaps beside its macro and the band below it. The middle column's
# deinterleaver and the other decoders already sit beside their foot macros, and holding them there
# too overflowed the routing at the foot of the middle column. The regions cut the switching power of
# that logic by about 0.1 mW but cost more in the clock tree, so they are off.
if {$logic_regions && $passes != 3} {
    error "the decoder and reinterleaver regions are drawn for three passes"
}
if {$logic_regions} {
    set die_middle [expr {($core_y0 + $core_y1) / 2.0}]
    foreach pass $pass_indexes column {0 1 2} {
        set column_x [lindex $bank_x $column]
        set left [expr {$column == 0 ? $core_x0 : ([lindex $bank_x [expr {$column - 1}]] + $bank_width + $column_x) / 2.0}]
        set right [expr {$column == 2 ? $core_x1 : ($column_x + $bank_width + [lindex $bank_x [expr {$column + 1}]]) / 2.0}]
        set last [expr {$pass == [lindex $pass_indexes end]}]
        if {$column == 1} continue
        set cells {}
        foreach unit [expr {$last ? {u_deint u_rs} : {u_deint}}] {
            foreach inst [unit_cells "gen_pass\[$pass\].u_pass.$unit." {}] {
                if {[$inst getGroup] eq "NULL"} {
                    lappend cells $inst
                }
            }
        }
        group_region decoder_$pass [list $column_x $foot_y [expr {$column_x + $bank_width}] $column_array_bottom($column)] $cells
        set region [$block findRegion decoder_$pass]
        if {!$last} {
            puts [format "FLOORPLAN pass %d deinterleaver %d cells %.0f um2 below the array" $pass [llength $cells] [cell_area $cells]]
            continue
        }
        foreach box [list [list $left $foot_y $column_x $die_middle] [list [expr {$column_x + $bank_width}] $foot_y $right $die_middle]] {
            lassign $box x0 y0 x1 y1
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        }
        puts [format "FLOORPLAN pass %d decoder %d cells %.0f um2 below the array and to %.1f um in the channels" \
            $pass [llength $cells] [cell_area $cells] $die_middle]
    }

    set last_feedback [lindex $feedback_indexes end]
    set cells {}
    foreach inst [unit_cells "gen_feedback\[$last_feedback\].u_feedback." {}] {
        if {[$inst getGroup] eq "NULL"} {
            lappend cells $inst
        }
    }
    set column_x [lindex $bank_x 2]
    group_region reinterleaver_$last_feedback [list $column_x [expr {$head_y - $macro_keepout - $edge_logic_band}] \
        [expr {$column_x + $bank_width}] [expr {$head_y + $row_macro_height}]] $cells
    puts [format "FLOORPLAN reinterleaver %d: %d cells %.0f um2 at the head of the last column" \
        $last_feedback [llength $cells] [cell_area $cells]]
}

# KEEP-OUTS
# No row is left within the keep-out of a macro, so no cell can be placed there.
cut_rows -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# PINS
# Symbols enter in the west and the stream leaves in the east, both beside the pass columns. APB
# and pclk use the north row's channel, and clk, the resets and scan the wide south channel, with clk
# under the channel between the first two columns, where the clock trunk rises.
proc ports {patterns} {
    set names {}
    foreach bterm [$::block getBTerms] {
        set bus [regsub {\[\d+\]$} [$bterm getName] {}]
        foreach pattern $patterns {
            if {[string match $pattern $bus]} {
                lappend names [$bterm getName]
            }
        }
    }
    lsort -unique $names
}

set band_bottom [expr {$foot_y + $row_macro_height + $macro_keepout}]
set band_range [format "%.2f-%.2f" $band_bottom $band_top]
set apb_range [format "%.2f-%.2f" {*}$apb_channel]
set south_range [format "%.2f-%.2f" {*}$south_channel]
if {$clk_x < [lindex $south_channel 0] || $clk_x > [lindex $south_channel 1]} {
    error "clk at [format %.1f $clk_x] um lies outside the south channel $south_range"
}

place_pin -pin_name clk -layer Metal4 -location [list $clk_x 0.5] -pin_size {0.5 1.0}
if {$pin_order eq ""} {
    set_io_pin_constraint -pin_names [ports $pins_west] -region left:$band_range
    set_io_pin_constraint -pin_names [ports $pins_east] -region right:$band_range
    set_io_pin_constraint -pin_names [ports $pins_north] -region top:$apb_range
    set_io_pin_constraint -pin_names [lsearch -all -inline -not [ports $pins_south] clk] -region bottom:$south_range
} else {
    # Each edge takes its pins in the order of the file, as groups in ascending order. clk is
    # placed already, so it splits the south edge's list and each part keeps to its side of it.
    set ordered [dict create]
    set channel [open [file join $flow_dir $pin_order]]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || $line eq "edge,pin"} continue
        lassign [split $line ,] edge name
        dict lappend ordered $edge $name
    }
    close $channel
    set sides {west left east right north top south bottom}
    set spans [dict create west [list $band_bottom $band_top] east [list $band_bottom $band_top] \
        north $apb_channel south $south_channel]
    foreach {edge side} $sides {
        if {![dict exists $ordered $edge]} {
            error "$pin_order lists no pin on the $edge edge"
        }
        lassign [dict get $spans $edge] low high
        set part {}
        foreach name [concat [dict get $ordered $edge] {{}}] {
            if {$name ne "" && $name ne "clk"} {
                lappend part $name
                continue
            }
            set part_high [expr {$name eq "clk" ? $clk_x - 2.0 : $high}]
            if {[llength $part]} {
                set_io_pin_constraint -pin_names $part -region $side:[format "%.2f-%.2f" $low $part_high] -group -order
            }
            set part {}
            set low [expr {$clk_x + 2.0}]
        }
    }
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical

# RESULTS
report_design_area > $::env(FLOW_REPORTS)/floorplan_area.rpt
set report [open $::env(FLOW_REPORTS)/floorplan.rpt w]
puts $report [format "core_width_um %.2f" $core_width]
puts $report [format "core_height_um %.2f" $core_height]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

save_stage
