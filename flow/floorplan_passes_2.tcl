# The two Viterbi sandwiches stand in columns, pass 1 in the west beside the symbol pins and pass 2
# in the east beside the stream pins. The channel between them carries the traffic from pass 1 to
# pass 2 and holds the logic that has no column.
set bank_x [list [expr {$core_x0 + $column_edge_gap}] [expr {$core_x1 - $column_edge_gap - $bank_width}]]

# North row: a delay macro over each column and the APB channel between them.
set north_row_y [expr {$core_y1 - $macro_keepout - $row_macro_height}]
set north_x(1) [expr {$core_x0 + $macro_keepout}]
set north_x(2) [expr {$core_x1 - $macro_keepout - $row_macro_width}]
set apb_channel [list [expr {$north_x(1) + $row_macro_width + $macro_keepout}] [expr {$north_x(2) - $macro_keepout}]]
if {[lindex $apb_channel 1] - [lindex $apb_channel 0] < $pin_channel_min} {
    error "the north row leaves [format %.1f [expr {[lindex $apb_channel 1] - [lindex $apb_channel 0]}]] um for the APB pins"
}
dict set slots north_1 [list $north_x(1) $north_row_y R0]
dict set slots north_2 [list $north_x(2) $north_row_y R0]

# South row: a delay macro under each column, and the reinterleaver next to the eastern one, under
# the east end of the channel between the columns. It is written from pass 1's decoder and read into
# pass 2's pinning logic, so it stands between the two feet, nearer the reader, whose path into the
# add-compare-select array is timed every clock. The clock, reset and scan pins take the channel
# west of it.
set south_row_y [expr {$core_y0 + $macro_keepout}]
set south_x(1) [expr {$core_x0 + $macro_keepout}]
set south_x(2) [expr {$core_x1 - $macro_keepout - $row_macro_width}]
set south_reint_x [expr {$south_x(2) - 2 * $macro_keepout - $reint_width}]
set south_channel [list [expr {$south_x(1) + $row_macro_width + $macro_keepout}] [expr {$south_reint_x - $macro_keepout}]]
if {[lindex $south_channel 1] - [lindex $south_channel 0] < $pin_channel_min} {
    error "the south row leaves [format %.1f [expr {[lindex $south_channel 1] - [lindex $south_channel 0]}]] um for the clock, reset and scan pins"
}
dict set slots south_1 [list $south_x(1) $south_row_y MX]
dict set slots south_2 [list $south_x(2) $south_row_y MX]
dict set slots south_reint [list $south_reint_x $south_row_y MX]

# DELAY LINE
# A segment passes on six bits a step, so the chain may cross the die. The line starts in the west,
# where the symbol sync writes it, runs round the north row and ends beside pass 2, which reads it.
set delay_slots {{south_1 north_1 north_2 south_2}}
foreach delay $delay_indexes line_slots $delay_slots {
    set segments [macros_of RM_IHPSG13_1P_512x64* "^gen_delay\\\[$delay\\\]\\."]
    if {[llength $segments] != 4} {
        error "delay line $delay has [llength $segments] macros, expected 4"
    }
    foreach inst $segments slot $line_slots {
        place_fixed $inst {*}[dict get $slots $slot]
    }
}

# REINTERLEAVER
foreach feedback $feedback_indexes slot {south_reint} {
    set reint [macros_of RM_IHPSG13_1P_512x32* "^gen_feedback\\\[$feedback\\\]\\."]
    if {[llength $reint] != 1} {
        error "feedback path $feedback needs one reinterleaver macro"
    }
    place_fixed $reint {*}[dict get $slots $slot]
}

# COLUMN SPANS
# Each column stands on its foot above the south row and reaches up to the north row's band.
set foot_y [expr {$south_row_y + $row_macro_height + 2 * $macro_keepout + $edge_logic_band}]
set stack_bottom [expr {$foot_y + $row_macro_height + 2 * $macro_keepout + $edge_logic_band}]
set stack_top [expr {$north_row_y - 2 * $macro_keepout - $edge_logic_band}]
set band_top [expr {$north_row_y - $macro_keepout}]

# The clock enters under the channel between the columns, where its trunk rises, and in the middle
# of the pin channel.
set clk_x [expr {([lindex $south_channel 0] + [lindex $south_channel 1]) / 2.0}]
if {$clk_x < [lindex $bank_x 0] + $bank_width || $clk_x > [lindex $bank_x 1]} {
    error "clk at [format %.1f $clk_x] um does not lie under the channel between the columns"
}
