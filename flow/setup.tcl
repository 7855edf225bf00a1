set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/views.tcl
source $flow_dir/parasitics.tcl
set_thread_count $::env(FLOW_THREADS)

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

# DESIGN
# The first stage reads the netlist, every later one the database of the stage before.
set flow_input $::env(FLOW_INPUT)
if {[file extension $flow_input] eq ".odb"} {
    read_db $flow_input
} else {
    foreach lef [layout_lefs] {
        read_lef $lef
    }
    read_verilog $flow_input
    link_design $design_name
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CONSTRAINTS
# Scan enable and test mode stay free in the flow so that shift paths get hold repair too.
set scan_free 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_cut_resistance
set_dont_use $dont_use_cells

file mkdir $::env(FLOW_REPORTS)

# The database keeps the netlist's escapes (gen_pass\[0\].u_pass), which patterns do not want.
proc plain_name {object} {
    string map {\\ {}} [$object getName]
}

proc microns {value} {
    expr {double($value) / $::dbu}
}

# The driver of a net: {port NAME}, {cell ITERM} or nothing.
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return {}
}

# Every stage that adds cells joins their supply pins before it saves. The SRAMs take VDD! and
# VDDARRAY! from the core supply and VSS! from ground.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -pin_pattern {^VDD!$}
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -pin_pattern {^VSS!$}
    global_connect
}

# With sync_dont_touch set, the net from each synchronizer's first stage to its second is kept from
# the repairs, so that no buffer comes between the two flops (scan stitching clears the mark while it
# joins the chains, and sets it again).
proc hold_synchronizers {flag} {
    if {!$::sync_dont_touch} {
        return
    }
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match $::sync_first_stage [plain_name $inst]]} {
            set net [[$inst findITerm Q] getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch $flag
                incr count
            }
        }
    }
    puts "SYNCHRONIZERS $count first-stage nets [expr {$flag ? {held from repairs} : {released}}]"
}

proc save_stage {} {
    set output $::env(FLOW_OUTPUT)
    write_db $output.partial
    file rename -force $output.partial $output
}
