source flow/config.tcl
source flow/views.tcl

set corner $::env(CHECK_CORNER)
set database $::env(CHECK_DATABASE)
set spef $::env(CHECK_SPEF)
set sdc $::env(CHECK_SDC)
set output $::env(CHECK_OUTPUT)
set corner_cells(typical) sg13g2_stdcell_typ_1p20V_25C
set corner_srams(typical) typ_1p20V_25C

# DESIGN AND TIMING
# As sign-off times the block: one corner, its own extraction read before and after the SDC, every
# clock propagated and on-chip variation.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
sta::set_analysis_type_cmd on_chip_variation
suppress_message STA 1010
set_cmd_units -time ns -capacitance pF

set out [open $output.partial w]
proc emit {args} {
    puts $::out [join $args \t]
}
proc ns {value} {
    format %.4f [sta::time_sta_ui $value]
}

# Each row of a port gives the parts of its worst check: the arrival at the port and the slack, the
# data path, the library's check, the clock at the register and what is left of uncertainty less
# CRPR. Setup counts against the next edge and hold against the same one.
proc port_checks {view port clock edge side} {
    set period [sta::time_sta_ui [$clock period]]
    set found 0
    foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 200 \
            -endpoint_path_count 1 -sort_by_slack] {
        if {[$end is_path_delay]} {
            if {$found || [info exists ::bounded($view,$port,$edge)]} continue
            set ::bounded($view,$port,$edge) 1
            set path [$end path]
            set start [sta::time_sta_ui [[$path start_path] arrival]]
            set arrival [sta::time_sta_ui [$end data_arrival_time]]
            emit $view [get_full_name $port] bound $edge $side "" [format %.4f [expr {$arrival - $start}]] \
                [ns [$end data_required_time]] [ns [$end slack]] [get_full_name [$end pin]]
            set found 1
            continue
        }
        if {![$end is_check] || [$end target_clk] ne $clock} continue
        set path [$end path]
        set start [sta::time_sta_ui [[$path start_path] arrival]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set required [sta::time_sta_ui [$end data_required_time]]
        set slack [sta::time_sta_ui [$end slack]]
        set margin [sta::time_sta_ui [$end margin]]
        set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
        if {$side eq "max"} {
            set figure [expr {$period - $slack - $start}]
            set rest [expr {$period + $clock_delay - $margin - $required}]
        } else {
            set figure [expr {$start - $slack}]
            set rest [expr {$required - $clock_delay - $margin}]
        }
        emit $view [get_full_name $port] [get_name $clock] $edge $side [format %.4f $figure] \
            [format %.4f [expr {$arrival - $start}]] [format %.4f $margin] [format %.4f $clock_delay] \
            [format %.4f $rest] [format %.4f $start] [format %.4f $slack] [get_full_name [$end pin]]
        return
    }
}

# Clock to output from the clock's edge at its port, for the latest and the earliest path.
proc output_arrival {view port clock edge side} {
    foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay $side -group_path_count 1 \
            -endpoint_path_count 1] {
        set path [$end path]
        emit $view [get_full_name $port] [get_name $clock] $edge $side [ns [$end data_arrival_time]] \
            [ns [[$path start_path] arrival]] [get_full_name [get_property $end startpoint]]
        return
    }
}

proc port_slew {port} {
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    format %.4f [sta::time_sta_ui [$vertex slew rise max]]
}

proc measure {view} {
    report_clock_latency -digits 4 > $::output.$view.latency
    set clocks [all_clocks]
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction eq "input"} {
            if {[get_name $port] in {clk pclk}} continue
            foreach clock $clocks {
                foreach edge {rise fall} {
                    foreach side {max min} {
                        port_checks $view $port $clock $edge $side
                    }
                }
            }
        } elseif {$direction eq "output"} {
            foreach clock $clocks {
                foreach edge {rise fall} {
                    foreach side {max min} {
                        output_arrival $view $port $clock $edge $side
                    }
                }
            }
        }
    }
}

# PORTS AND CLOCKS
foreach port [get_ports *] {
    if {[get_property $port direction] ni {input output}} continue
    emit port [get_full_name $port] [get_property $port direction] [port_slew $port]
}
foreach clock [all_clocks] {
    emit clock [get_name $clock] [ns [$clock period]] [port_slew [get_ports [get_name $clock]]]
}

# AS SIGNED OFF
measure signoff

# WITHOUT DERATES
# The same checks again with the 5% early and late derates taken out.
foreach side {early late} {
    set_timing_derate -$side -cell_delay 1.0
    set_timing_derate -$side -net_delay 1.0
}
measure flat

emit end
close $out
file rename -force $output.partial $output
