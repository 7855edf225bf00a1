# Hold endpoints of a routed layout at one corner (register and macro pins), with the hold slack of
# each and the place of its pin, as CSV for the spare-cell plan: endpoint,x_um,y_um,slack_ns. Only
# endpoints under the threshold are written.
source flow/config.tcl
source flow/views.tcl

set corner $::env(CHECK_CORNER)
set threshold $::env(CHECK_THRESHOLD)
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

set out [open $::env(CHECK_REPORT) w]
puts $out "endpoint,x_um,y_um,slack_ns"
set count 0
foreach path [find_timing_paths -path_delay min -slack_max $threshold -group_path_count 1000000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $out [format "%s,%.1f,%.1f,%.4f" [get_full_name $pin] $x $y [get_property $path slack]]
    incr count
}
close $out
puts "HOLD ENDPOINTS $count under $threshold ns at $corner"
if {$count == 0} {
    error "no endpoint under $threshold ns: nothing to map"
}
