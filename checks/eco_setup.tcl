source flow/config.tcl
source flow/views.tcl

set database $::env(CHECK_DATABASE)
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
set spef $::env(CHECK_SPEF)
set report_file $::env(CHECK_REPORT)

# DESIGN AND TIMING
# One mode and one corner a session, with the mode's case analysis in force.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
read_spef $spef
# The ECO stage's timer setting (each input of a gate on its own, as sign-off reads them).
source $::env(CHECK_TIMER_HOOK)

# WORST SETUP
set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
    error "no setup path in $database with $sdc"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set endpoint [get_full_name [get_property $path endpoint]]
report_checks -path_delay max -group_path_count 1 -format end > $report_file.paths

set out [open $report_file w]
puts $out "database $database"
puts $out "constraints $sdc, corner $corner, parasitics $spef"
puts $out [format "worst setup %.3f ns at %s" $slack $endpoint]
puts $out [expr {$slack < 0.0 ? "FAIL" : "PASS"}]
close $out
exit [expr {$slack < 0.0 ? 1 : 0}]
