# The placement's region boxes in um, one line each: REGION name x0 y0 x1 y1.
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set output [open $::env(FLOW_OUTPUT) w]
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    puts $output [format "REGION %s %.3f %.3f %.3f %.3f" [$region getName] [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $output
