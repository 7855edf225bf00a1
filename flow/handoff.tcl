set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/views.tcl
source $flow_dir/parasitics.tcl
set_thread_count $::env(FLOW_THREADS)

set views $::env(HANDOFF_VIEWS)
set output $::env(HANDOFF_OUTPUT)
file mkdir [file dirname $output]

# The flow times slow and fast only. The typical corner takes the kit's nominal views.
set corner_cells(typical) sg13g2_stdcell_typ_1p20V_25C
set corner_srams(typical) typ_1p20V_25C

# Every file is written beside its final name and renamed once complete.
proc finish_file {path} {
    file rename -force $path.partial $path
}

# LIBRARIES
# Exactly one corner is loaded. With two, the fast model takes some of the slow corner's figures
# (its minimum period), which would hide misses at the chip.
if {$views in {timing sdc}} {
    set corner $::env(HANDOFF_CORNER)
    if {![info exists corner_cells($corner)]} {
        error "unknown corner $corner"
    }
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# DESIGN
read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]

# ABSTRACT AND NETLISTS
# Used layers are blocked whole over the die, so the chip routes over the block on TopMetal2 only.
if {$views eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $output.lef.partial
    finish_file $output.lef

    # Cells with no signal pin (fill) have no place in a netlist for timing or simulation.
    set physical_only {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[lsearch -exact $physical_only [$master getName]] >= 0} continue
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        if {$signal_pins == 0} {
            lappend physical_only [$master getName]
        }
    }
    puts "physical-only cells: [lsort $physical_only]"
    write_verilog -remove_cells $physical_only $output.v.partial
    finish_file $output.v
    write_verilog -include_pwr_gnd $output.pg.v.partial
    finish_file $output.pg.v
    exit 0
}

# PLAIN SDC
# The mode's SDC as the timer reads it at this corner, written out in plain commands, so that a chip
# timer needs neither the sign-off helper nor Tcl variables. Port budgets count from the register
# clock pin nearest the mean arrival at this corner, as in sign-off. No single pin serves every
# corner, because the registers' arrivals do not scale alike from corner to corner. The driving
# cell is named without its library.
if {$views eq "sdc"} {
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $output.written

    set written [open $output.written]
    set text [read $written]
    close $written
    file delete $output.written
    set text [regsub -all -- {-library \S+ } $text {}]
    set text [regsub -all -line -- {^# (generated-by|libraries): .*\n} $text {}]
    if {[regexp -- {-library |\$core_arrival|\{\*\}|source } $text found]} {
        error "the written SDC still holds '$found'"
    }
    set plain [open $output.partial w]
    puts $plain "# Written by make handoff from [file tail $::env(HANDOFF_SDC)] of this revision, on its routed layout, for the $corner corner."
    puts -nonewline $plain $text
    close $plain
    finish_file $output
    exit 0
}

if {$views ne "timing"} {
    error "HANDOFF_VIEWS must be abstract, sdc or timing, not $views"
}

# PARASITICS
extract_corners $output.work [list $corner]
file rename -force $output.work_$corner.spef $output.spef.partial
finish_file $output.spef
read_spef $output.spef

# CONSTRAINTS
# The functional mode as signed off, with the input drivers taken out of the SDC, because the model
# would otherwise count the driving cell into every arc from an input.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $output.model.partial

# The setup and hold arcs come with the SDC's derates, but the clock-to-output arcs and the clock
# tree tables come without them. Their delays are scaled here by the late derate (the latest arc and
# max_clock_tree_path) and the early one (the arc with sdf_cond and min_clock_tree_path), which is
# exact as long as cells and nets share one factor.
set derates {}
set sdc_file [open $::env(HANDOFF_SDC)]
foreach line [split [read $sdc_file] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)\s*$} $line -> side kind factor]} {
        dict set derates $side $kind $factor
    }
}
close $sdc_file
foreach side {early late} {
    if {![dict exists $derates $side]} {
        dict set derates $side {cell 1.0 net 1.0}
    }
    if {[dict get $derates $side cell] != [dict get $derates $side net]} {
        error "the $side derate differs between cells and nets, which one factor on the model cannot give"
    }
}

set model [open $output.model.partial]
set scaled [open $output.lib.partial w]
set factor 1.0
set scaling 0
set scaled_tables 0
while {[gets $model line] >= 0} {
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set timing_type ""
        set early 0
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
    } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
        set early 1
    } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line]} {
        set scaling 1
        if {$timing_type in {rising_edge falling_edge}} {
            set factor [dict get $derates [expr {$early ? "early" : "late"}] cell]
        } elseif {$timing_type eq "max_clock_tree_path"} {
            set factor [dict get $derates late cell]
        } elseif {$timing_type eq "min_clock_tree_path"} {
            set factor [dict get $derates early cell]
        } else {
            set scaling 0
        }
        incr scaled_tables $scaling
    } elseif {[regexp {^\s*\}} $line]} {
        set scaling 0
    } elseif {$scaling && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
        set numbers [lmap value [split $numbers ,] { format %.5f [expr {$value * $factor}] }]
        set line $head[join $numbers ,]$tail
    }
    puts $scaled $line
}
close $model
close $scaled
file delete $output.model.partial
puts "derated tables: $scaled_tables, early [dict get $derates early cell], late [dict get $derates late cell]"
finish_file $output.lib
