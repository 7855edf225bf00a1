set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/views.tcl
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
# The kit's rules are nominal only. As in sign-off, the slow corner takes 1.12 times the capacitance
# and the fast one 0.88, by the unit in the file's header, with resistance left as extracted.
set capacitance_scale [dict get {slow 1.12 typical 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $output.nominal.spef

set nominal [open $output.nominal.spef]
set scaled [open $output.spef.partial w]
fconfigure $nominal -buffersize 1000000
fconfigure $scaled -buffersize 1000000
set unit_found 0
while {[gets $nominal line] >= 0} {
    if {!$unit_found && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $capacitance_scale}] $unit"
        set unit_found 1
    }
    puts $scaled $line
    if {$unit_found} break
}
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $output.nominal.spef
if {!$unit_found} {
    error "no C_UNIT line in the extracted SPEF"
}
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
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $output.lib.partial
finish_file $output.lib
