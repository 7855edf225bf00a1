# Worst setup slack of a routed layout at the slow corner with every data cell's delay raised by a
# share on top of the SDC's 5% late derate, for the decap plan's droop budget. The clock network
# keeps the SDC's derate. CHECK_SHARES lists the shares (0.124 for +12.4%).
source flow/config.tcl
source flow/views.tcl

foreach lib [corner_libs slow] {
    read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
read_spef $::env(CHECK_SPEF)

set out [open $::env(CHECK_REPORT) w]
puts $out "layout $::env(CHECK_DATABASE), parasitics $::env(CHECK_SPEF), constraints $::env(CHECK_SDC)"
puts $out "share  data cell late derate  worst setup slack (ns)"
foreach share $::env(CHECK_SHARES) {
    set derate [expr {1.05 * (1.0 + $share)}]
    set_timing_derate -late -data -cell_delay $derate
    set slack [sta::worst_slack -max]
    puts $out [format "%5.3f  %.4f  %.3f" $share $derate $slack]
}
close $out
