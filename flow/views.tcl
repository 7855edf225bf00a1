# The kit's SRAM folder is searched before the platform. The platform's copies of the 256x64 and
# 512x64 Liberty give A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip that no load meets, where
# the kit's own views give 0.064 pF. Sign-off is pointed at the same views.
proc kit_view {folder name} {
    foreach base [list $::sram_dir $::platform_dir] {
        if {[file exists $base/$folder/$name]} {
            return $base/$folder/$name
        }
    }
    error "no view $folder/$name in the platform or the kit"
}

proc corner_libs {corner} {
    set libs [list [kit_view lib $::corner_cells($corner).lib]]
    foreach master $::sram_masters {
        lappend libs [kit_view lib ${master}_$::corner_srams($corner).lib]
    }
    return $libs
}

proc layout_lefs {} {
    set lefs [list [kit_view lef sg13g2_tech.lef] [kit_view lef sg13g2_stdcell.lef]]
    foreach master $::sram_masters {
        lappend lefs [kit_view lef $master.lef]
    }
    return $lefs
}
