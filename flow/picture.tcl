set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/views.tcl

foreach lef [layout_lefs] {
    read_lef $lef
}
read_def $::env(FLOW_DEF)

# Cells, macros and regions without the nets, so the floorplan reads at this size.
save_image -width 1400 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} \
    $::env(FLOW_IMAGE)
