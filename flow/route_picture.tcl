set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/views.tcl

foreach lef [layout_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Signal wires, with the clock tree drawn over them and the supply grid left out.
save_image -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(FLOW_IMAGE)
