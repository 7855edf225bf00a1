source [file dirname [info script]]/setup.tcl

# SUPPLY NETS
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails along the rows join TopMetal1 straps, which carry the block pins. TopMetal2 is left to
# the chip.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer $rail_layer -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
    -pitch $strap_pitch_vertical -offset [expr {$strap_pitch_vertical / 4.0}]
add_pdn_connect -grid core -layers [list $rail_layer $strap_layer_vertical]

# SRAM GRID
# The macros' supply pins run upright on Metal4. Metal5 straps across each macro join them to the
# TopMetal1 straps, at a pitch under the 73 um over which VDDARRAY! runs on the shorter macros. Metal5
# stays off the rows, since a strap there would cover the rails under it and block their vias.
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid srams -layer $strap_layer_horizontal -width $strap_width_horizontal \
    -pitch $strap_pitch_horizontal -offset [expr {$strap_pitch_horizontal / 4.0}]
add_pdn_connect -grid srams -layers [list Metal4 $strap_layer_horizontal]
add_pdn_connect -grid srams -layers [list $strap_layer_horizontal $strap_layer_vertical]

pdngen

# RESULTS
check_power_grid -net VDD
check_power_grid -net VSS

save_stage
