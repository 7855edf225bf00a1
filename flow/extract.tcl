set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/config.tcl
source $flow_dir/views.tcl
source $flow_dir/parasitics.tcl

# LAYOUT
foreach lef [layout_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# PARASITICS
extract_nominal $::env(EXTRACT_OUTPUT)
