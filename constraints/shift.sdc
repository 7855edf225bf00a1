# SPEED GRADE
# The limits that follow the core period (the shift clocks keep theirs). The 130 MHz grade's values
# stand here; a faster grade passes its own as variables (MUSCARI_HOLD_UNCERTAINTY and the rest, in
# its flow's environment and in its sign-off configuration's mode vars), and the rest of this file
# takes them from here.
set hold_uncertainty 0.04
set max_transition 1.5
set max_delay 7.0
foreach setting {hold_uncertainty max_transition max_delay} {
    if {[info exists ::env(MUSCARI_[string toupper $setting])]} {
        set $setting $::env(MUSCARI_[string toupper $setting])
    }
}

# CLOCKS
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name pclk -period 50.0 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift with the clock gates forced open and the reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ELECTRICAL
set_max_transition $max_transition [current_design]
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 15 shift on clk and chain 16 on pclk.
set core_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_arrival -max 10.0 $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 10.0 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$apb_arrival -max 10.0 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_arrival -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_arrival -max 10.0 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_arrival -min 0.0 [get_ports {scan_out[16]}]

# FUNCTIONAL PORTS
# These hold still while the chains shift. They keep their functional budgets against the shift
# clocks, so that no port is left open.
set_input_delay {*}$core_arrival -max 3.1 [get_ports {sym_valid sym_i[*] sym_q[*]}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {sym_valid sym_i[*] sym_q[*]}]
set_output_delay {*}$core_arrival -max 3.5 [get_ports {sym_ready ts_data[*] ts_valid ts_start ts_error}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {sym_ready ts_data[*] ts_valid ts_start ts_error}]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}]
set apb_outputs [get_ports {apb_ready apb_rdata[*] apb_slverr irq}]
set_input_delay {*}$apb_arrival -max 9.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 9.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# RESETS
# test_mode takes every flop's reset straight from its pin. No clock launches the pins, so they
# keep a bound and no hold check.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# No chain crosses between clk and pclk. The functional crossings keep the bound of the func mode.
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
