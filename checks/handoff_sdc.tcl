# Worst slack of each port group and each clock crossing, in one corner, from the hand-off netlist
# and parasitics under the SDC named by CHECK_SDC.
source flow/config.tcl
source flow/views.tcl
set corner_cells(typical) sg13g2_stdcell_typ_1p20V_25C
set corner_srams(typical) typ_1p20V_25C

# DESIGN
foreach lib [corner_libs $::env(CHECK_CORNER)] {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $design_name
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# WORST PATHS
set out [open $::env(CHECK_OUT).partial w]
proc worst {label delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set best ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$best eq "" || $slack < $best} {
            set best $slack
        }
    }
    if {$best eq ""} {
        set best none
    }
    puts $::out "$label\t$delay\t$best"
}

# Ports are grouped by bus.
set groups {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} continue
    dict lappend groups [regsub {\[\d+\]$} $name {}] $port
}
foreach group [lsort [dict keys $groups]] {
    set ports [dict get $groups $group]
    if {[get_property [lindex $ports 0] direction] eq "input"} {
        set side -from
    } else {
        set side -to
    }
    foreach delay {max min} {
        worst "port $group" $delay $side $ports
    }
}
foreach {from to} {clk pclk pclk clk} {
    worst "crossing $from-$to" max -from [get_clocks $from] -to [get_clocks $to]
}
close $out
file rename -force $::env(CHECK_OUT).partial $::env(CHECK_OUT)
