# Setup slack of every endpoint with its worst startpoint, one corner, in the rows of sign-off's
# timing table (slack max CHECK 0 SLACK ENDPOINT STARTPOINT), so that checks/path_classes.py reads
# both. The parasitics are the placement's or the global route's estimate, or a SPEF.
source flow/config.tcl
source flow/views.tcl

set corner $::env(CHECK_CORNER)
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
if {[info exists ::env(CHECK_PROPAGATED)] && $::env(CHECK_PROPAGATED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
source $platform_dir/setRC.tcl
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics in {placement global_routing}} {
    if {$parasitics eq "global_routing"} {
        global_route -allow_congestion
    }
    estimate_parasitics -$parasitics
} else {
    read_spef $parasitics
}

set out [open $::env(CHECK_OUTPUT).partial w]
set rows 0
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
    # The path's pins run from the end back to the start; with ideal clocks the clock port leads.
    set start ""
    foreach pin [lreverse [[$path_end path] pins]] {
        set start [get_full_name $pin]
        if {$start ni $clock_ports} {
            break
        }
    }
    set role [$path_end check_role]
    puts $out [format "slack\tmax\t%s\t0\t%.6f\t%s\t%s" $role [expr {[$path_end slack] * 1e9}] \
        [get_full_name [$path_end pin]] $start]
    incr rows
}
close $out
if {$rows == 0} {
    error "no setup path in $::env(CHECK_DATABASE)"
}
file rename -force $::env(CHECK_OUTPUT).partial $::env(CHECK_OUTPUT)
puts "ENDPOINTS $rows rows in $::env(CHECK_OUTPUT)"
