source flow/config.tcl
source flow/views.tcl
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The slow cell library comes first because the first file sets the units.
foreach lib [corner_libs slow] {
    read_liberty $lib
}
read_lef [lrange [layout_lefs] 0 1]

# Scan flops replace the plain ones after the floorplan.
set_dont_use [concat $dont_use_cells sg13g2_sdf*]

# REGISTER RULES
# Registers keep the names and polarity of the RTL, so that the equivalence and RTL checks pair them
# one to one, and constant or equal registers are kept rather than merged.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set parameters {}
foreach parameter $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
}
read_rtl -top $design_name {*}$parameters $::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize

# RESULTS
file mkdir $::env(SYNTH_REPORTS)
report_results > $::env(SYNTH_REPORTS)/synth_results.rpt
report_cell_usage -flat > $::env(SYNTH_REPORTS)/synth_cells.rpt
write_netlist $::env(SYNTH_NETLIST).partial
file rename -force $::env(SYNTH_NETLIST).partial $::env(SYNTH_NETLIST)
