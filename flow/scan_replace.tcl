source [file dirname [info script]]/setup.tcl

# SCAN FLOPS
# Every plain flop takes its scan twin, which adds SCD and SCE to the same pins. The masters differ
# in their pins, so each flop is made anew under its own name, with its place, group and nets.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set db [ord::get_db]
set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_flops $master_name]} continue
    set scan_master [$db findMaster [dict get $scan_flops $master_name]]

    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    incr replaced
}
puts "SCAN replaced $replaced flops"

set report [open $::env(FLOW_REPORTS)/scan_replace.rpt w]
puts $report "replaced_flops $replaced"
close $report

save_stage
