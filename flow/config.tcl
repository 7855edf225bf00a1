# DESIGN
set design_name muscari_fec
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {
    RM_IHPSG13_1P_256x16_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# CORNERS
# The SRAM fast views are at -55 C and the cells' at -40 C, so the fast corner pairs them by hand.
set corners {slow fast}
set corner_cells(slow) sg13g2_stdcell_slow_1p08V_125C
set corner_cells(fast) sg13g2_stdcell_fast_1p32V_m40C
set corner_srams(slow) slow_1p08V_125C
set corner_srams(fast) fast_1p32V_m55C
set capacitance_scale {slow 1.12 typical 1.0 fast 0.88}

# FLOORPLAN
set core_utilization 0.58
set core_utilization_tolerance 0.005
set die_size {3044.48 2038.52}          ;# release 1.0's outline, held since
set die_margin 10.0
set macro_keepout 10.0
set column_edge_gap 50.0
set pin_channel_min 60.0
set bank_channel_min 20.0
set corner_relief 40.0
set corner_density 40
set edge_logic_band 40.0
set array_density 0.45
set wrapper_density 0.50
set logic_regions 0
set array_height_min 200.0
set array_height_max 700.0

# PINS
set pin_layer_horizontal Metal3
set pin_layers_vertical {Metal2 Metal4}
set pins_west {sym_valid sym_ready sym_i sym_q}
set pins_east {ts_data ts_valid ts_start ts_error}
set pins_north {apb_* irq pclk presetn}
set pins_south {clk rst_n scan_en test_mode scan_in scan_out}
# The pins keep the released block's order along each edge, so that the chip's routing to the block
# keeps its order. The placer's own order follows the netlist.
set pin_order released_pin_order.csv   ;# a file of the pins' order along each edge; empty: the placer's

# ROUTING LAYERS
set signal_layer_min Metal2
set signal_layer_max Metal5

# POWER GRID
set rail_layer Metal1
set rail_width 0.44
set strap_layer_horizontal Metal5
set strap_width_horizontal 2.2
set strap_pitch_horizontal 40.0
set strap_layer_vertical TopMetal1
set strap_width_vertical 2.2
set strap_pitch_vertical 75.6
set supply_pin_layer TopMetal1

# SCAN
set scan_flops {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains_core 16
set scan_chains_apb 1
set sync_first_stage {*.stage1$*}     ;# first flop of fec_sync_bit and fec_reset_sync
set sync_dont_touch 0                 ;# 1: repairs leave the first stage's wire to the second bare

# PLACEMENT
set port_buffer sg13g2_buf_4
set clock_ports {clk pclk}
set tree_fanout 256
set fanout_limit 8
set tree_buffer sg13g2_buf_8
set tree_buffer_upper sg13g2_buf_16
set place_density 0.62
set setup_margin 0.0

# SPARE CELLS
# Sites lie on a diamond lattice, rows half a pitch apart and every other row offset by half a
# pitch, so that no point of the core is more than half a pitch from a site along x plus y.
set spare_prefix spare_
set spare_pitch 200.0                   ;# um between sites of one row
set spare_reach 120.0                   ;# um along x plus y, from a cell to a delay site
set spare_search 40.0                   ;# um around a site for the least crowded spot
set spare_window 20.0                   ;# um, side of the window whose cell area is compared
set spare_strip_pitch 80.0              ;# um between sites along a delay-line macro's read strip
set spare_tie sg13g2_tielo
set spare_tie_fanout 8
set spare_site_cells {sg13g2_dlygate4sd3_1 sg13g2_buf_4}
set spare_strip_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
set spare_kit_cells {sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1}
set spare_flop sg13g2_sdfrbp_1

# CLOCK TREE
set leaf_buffer sg13g2_buf_4
set tree_max_skew ""                    ;# ns, a bound for the tree builder; empty for none

# DECAPS
# Capacitance of each cell at the slow corner (1.08 V, 125 C), from an AC run of the kit's cell
# netlist, in pF. Cell margins are in sites.
set decap_plan decap_demand.csv
set decap_tile 100.0
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_capacitance {sg13g2_decap_8 0.0338 sg13g2_decap_4 0.0171}
set decap_prefix decap_
set decap_cell_margin 1
set decap_spare_margin 4

# GLOBAL ROUTE
# Metal2 gives up the most capacity, because the cells' and the macros' pins land on it.
set layer_adjustments {Metal2 0.3 Metal3 0.4 Metal4 0.2 Metal5 0.15}
set congestion_iterations 100

# CONFIGURATIONS
# A grade other than 130 MHz (FLOW_GRADE, set by the Makefile's GRADE) and the two-pass derivative
# (FLOW_PASSES) change some of the settings above in a file of their own.
set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne "130"} {
    source [file join $flow_dir grade_$::env(FLOW_GRADE).tcl]
}
if {[info exists ::env(FLOW_PASSES)] && $::env(FLOW_PASSES) ne "3"} {
    source [file join $flow_dir passes_$::env(FLOW_PASSES).tcl]
}
