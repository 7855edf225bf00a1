set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl

# FILL SETTINGS
# The decaps stand before detailed routing; what they leave gets plain fill.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set reports $::env(FLOW_REPORTS)
set output_root [file rootname $::env(FLOW_OUTPUT)]

# FILL
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# FINAL CHECKS
check_power_grid -net VDD
check_power_grid -net VSS
check_antennas > $reports/final_antennas.rpt
report_design_area > $reports/final_area.rpt

# LAYOUT
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage
write_def $output_root.def

# The views that the GDS merge needs, in the order that the flow reads them.
set views [open $output_root.views w]
foreach lef [layout_lefs] {
    puts $views "lef $lef"
}
puts $views "gds [kit_view gds sg13g2_stdcell.gds]"
foreach master $sram_masters {
    puts $views "gds [kit_view gds $master.gds]"
}
puts $views "lyt $platform_dir/sg13g2.lyt"
puts $views "map $platform_dir/sg13g2.map"
close $views

# PARASITICS AND TIMING
extract_corners $output_root $corners
foreach corner $corners {
    read_spef -corner $corner ${output_root}_$corner.spef
}
report_worst_slack -max -digits 3 > $reports/final_slack.rpt
report_worst_slack -min -digits 3 >> $reports/final_slack.rpt
report_tns -digits 3 >> $reports/final_slack.rpt
foreach corner $corners {
    report_checks -path_delay max -group_path_count 1 -format end -corner $corner > $reports/final_setup_$corner.rpt
    report_checks -path_delay min -group_path_count 1 -format end -corner $corner > $reports/final_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 -corner slow \
    > $reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
