# The three Viterbi sandwiches stand in columns. The outer ones keep a narrow channel to the core
# edge, and the two channels between them carry the traffic from one pass to the next.
set bank_x [list [expr {$core_x0 + $column_edge_gap}] \
    [expr {($core_x0 + $core_x1 - $bank_width) / 2.0}] \
    [expr {$core_x1 - $column_edge_gap - $bank_width}]]

# North row, west to east: a delay macro, the APB channel over the channel between the first two
# columns, the reinterleaver into pass 2 and two delay macros.
set north_row_y [expr {$core_y1 - $macro_keepout - $row_macro_height}]
set north_x(1) [expr {$core_x0 + $macro_keepout}]
set north_x(3) [expr {$core_x1 - $macro_keepout - $row_macro_width}]
set north_x(2) [expr {$north_x(3) - 2 * $macro_keepout - $row_macro_width}]
set north_reint_x [expr {$north_x(2) - 2 * $macro_keepout - $reint_width}]
set apb_channel [list [expr {$north_x(1) + $row_macro_width + $macro_keepout}] [expr {$north_reint_x - $macro_keepout}]]
if {[lindex $apb_channel 1] - [lindex $apb_channel 0] < $pin_channel_min} {
    error "the north row leaves [format %.1f [expr {[lindex $apb_channel 1] - [lindex $apb_channel 0]}]] um for the APB pins"
}
dict set slots north_1 [list $north_x(1) $north_row_y R0]
dict set slots north_2 [list $north_x(2) $north_row_y R0]
dict set slots north_3 [list $north_x(3) $north_row_y R0]
dict set slots north_reint [list $north_reint_x $north_row_y R0]

# South row: a delay macro in the west and two in the east, which leaves one wide channel for the
# clock, reset and scan pins under the channel between the first two columns.
set south_row_y [expr {$core_y0 + $macro_keepout}]
set south_x(1) [expr {$core_x0 + $macro_keepout}]
set south_x(3) [expr {$core_x1 - $macro_keepout - $row_macro_width}]
set south_x(2) [expr {$south_x(3) - 2 * $macro_keepout - $row_macro_width}]
set south_channel [list [expr {$south_x(1) + $row_macro_width + $macro_keepout}] [expr {$south_x(2) - $macro_keepout}]]
dict set slots south_1 [list $south_x(1) $south_row_y MX]
dict set slots south_2 [list $south_x(2) $south_row_y MX]
dict set slots south_3 [list $south_x(3) $south_row_y MX]

# Heads: one macro over each column, below the north row, with the north row's read logic between.
# The first two columns take delay macros and the last the reinterleaver into pass 3.
set head_y [expr {$north_row_y - 2 * $macro_keepout - $edge_logic_band - $row_macro_height}]
dict set slots head_1 [list [lindex $bank_x 0] $head_y R0]
dict set slots head_2 [list [lindex $bank_x 1] $head_y R0]
dict set slots head_3 [list [expr {[lindex $bank_x 2] + ($bank_width - $reint_width) / 2.0}] $head_y R0]

# DELAY LINES
# A segment passes on six bits a step, so the chain may cross the die. Delay line 1 starts beside
# pass 1 and ends at the head of pass 2, delay line 2 ends beside pass 3.
set delay_slots {
    {south_1 north_1 head_1 head_2}
    {south_2 north_2 north_3 south_3}
}
foreach delay $delay_indexes line_slots $delay_slots {
    set segments [macros_of RM_IHPSG13_1P_512x64* "^gen_delay\\\[$delay\\\]\\."]
    if {[llength $segments] != 4} {
        error "delay line $delay has [llength $segments] macros, expected 4"
    }
    foreach inst $segments slot $line_slots {
        place_fixed $inst {*}[dict get $slots $slot]
    }
}

# REINTERLEAVERS
# Feedback path k leads into pass k + 1, whose pinning logic sits below its slot.
foreach feedback $feedback_indexes slot {north_reint head_3} {
    set reint [macros_of RM_IHPSG13_1P_512x32* "^gen_feedback\\\[$feedback\\\]\\."]
    if {[llength $reint] != 1} {
        error "feedback path $feedback needs one reinterleaver macro"
    }
    place_fixed $reint {*}[dict get $slots $slot]
}

# COLUMN SPANS
set foot_y [expr {$south_row_y + $row_macro_height + 2 * $macro_keepout + $edge_logic_band}]
set stack_bottom [expr {$foot_y + $row_macro_height + 2 * $macro_keepout + $edge_logic_band}]
set stack_top [expr {$head_y - 2 * $macro_keepout - $edge_logic_band}]
set band_top [expr {$head_y - $macro_keepout}]
set clk_x [expr {([lindex $bank_x 0] + $bank_width + [lindex $bank_x 1]) / 2.0}]
