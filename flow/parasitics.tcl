# CUT RESISTANCE
# The platform's RC script gives every cut 2 ohm, a tenth of the technology LEF's 20, and both
# estimates and extraction take what the database holds. Each cut layer gets the LEF's value again,
# in ohms for the database and in kilohms for the estimates.
proc lef_cut_resistance {} {
    set resistance [dict create]
    set tech_lef [open [kit_view lef sg13g2_tech.lef]]
    set layer ""
    while {[gets $tech_lef line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
            set layer $name
            set cut 0
        } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
            set cut 1
        } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
            dict set resistance $layer $ohms
        } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
            set layer ""
        }
    }
    close $tech_lef
    if {![dict exists $resistance Via1] || ![dict exists $resistance TopVia2]} {
        error "no cut resistance for Via1 or TopVia2 in the technology LEF"
    }
    return $resistance
}

proc set_cut_resistance {{estimates 1}} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} [lef_cut_resistance] {
        if {$estimates && $layer ne "Cont"} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        }
        [$tech findLayer $layer] setResistance $ohms
    }
}

# CORNER SPEF
# The kit's extraction rules are nominal only. The slow corner takes 1.12 times the capacitance and
# the fast one 0.88 (maximum and minimum RC), by the unit in the file's header, with resistance left
# as extracted. The layout router's own extraction gave about 5% more capacitance than OpenROAD's
# on the same layout, which read setup 60 to 90 ps short of sign-off, so OpenROAD extracts from the
# DEF in a session of its own.
proc extract_nominal {spef} {
    set_cut_resistance 0
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
}

proc extract_corners {root corners {def ""}} {
    if {$def eq ""} {
        set def $root.def
        write_def $def
    }
    exec env EXTRACT_DEF=$def EXTRACT_OUTPUT=$root.nominal.spef \
        openroad -exit -no_init [file join $::flow_dir extract.tcl] > $root.extract.log 2>@1
    foreach corner $corners {
        set scale [dict get $::capacitance_scale $corner]
        set nominal [open $root.nominal.spef]
        set scaled [open ${root}_$corner.spef.partial w]
        fconfigure $nominal -buffersize 1000000
        fconfigure $scaled -buffersize 1000000
        set unit_found 0
        while {[gets $nominal line] >= 0} {
            if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
                set line "*C_UNIT [expr {$value * $scale}] $unit"
                set unit_found 1
            }
            puts $scaled $line
            if {$unit_found} break
        }
        fcopy $nominal $scaled
        close $nominal
        close $scaled
        if {!$unit_found} {
            error "no C_UNIT line in the extracted SPEF"
        }
        file rename -force ${root}_$corner.spef.partial ${root}_$corner.spef
    }
    file delete $root.nominal.spef
}
