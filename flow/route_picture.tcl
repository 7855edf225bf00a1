set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/views.tcl

foreach lef [layout_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Signal wires, with the clock tree drawn over them and the supply grid left out.
set width 1400
if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
    set width $::env(FLOW_IMAGE_WIDTH)
}
save_image -width $width \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
