# SPEED GRADE
# The core period and the limits that follow it. The 130 MHz grade's values stand here; a faster
# grade passes its own as variables (MUSCARI_CLK_PERIOD and the rest, in its flow's environment and
# in its sign-off configuration's mode vars), and the rest of this file takes them from here.
set clk_period 7.692
set hold_uncertainty 0.06
set max_transition 1.0
set max_delay 7.0
foreach setting {clk_period hold_uncertainty max_transition max_delay} {
    if {[info exists ::env(MUSCARI_[string toupper $setting])]} {
        set $setting $::env(MUSCARI_[string toupper $setting])
    }
}

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off and the clock gates follow their enables. The flow sets scan_free to leave both
# pins open, so that the shift paths get hold repair in the same run.
if {![info exists ::scan_free] || !$::scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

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

# Port budgets count from the mean clock arrival at the registers, as the chip balances its tree
# against the demodulator and the demultiplexer.
source /opt/signoff/sdc.tcl

# SOFT SYMBOLS
set core_arrival [at_mean_arrival clk]
set symbol_inputs [get_ports {sym_valid sym_i[*] sym_q[*]}]
set_input_delay {*}$core_arrival -max 3.1 $symbol_inputs
set_input_delay {*}$core_arrival -min 0.0 $symbol_inputs
set_output_delay {*}$core_arrival -max 3.1 [get_ports sym_ready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports sym_ready]

# TRANSPORT STREAM
set stream_outputs [get_ports {ts_data[*] ts_valid ts_start ts_error}]
set_output_delay {*}$core_arrival -max 3.5 $stream_outputs
set_output_delay {*}$core_arrival -min 0.0 $stream_outputs

# APB
set apb_arrival [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_addr[*] apb_sel apb_enable apb_write apb_wdata[*] apb_strb[*] apb_prot[*]}]
set apb_outputs [get_ports {apb_ready apb_rdata[*] apb_slverr irq}]
set_input_delay {*}$apb_arrival -max 9.0 $apb_inputs
set_input_delay {*}$apb_arrival -min 0.0 $apb_inputs
set_output_delay {*}$apb_arrival -max 9.0 $apb_outputs
set_output_delay {*}$apb_arrival -min 0.0 $apb_outputs

# SCAN PORTS
# The chains hold still in this mode, but each scan_out still shows the last flop of its chain and
# each scan_in still reaches the first. They take the budgets of their clock's neighbours.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_arrival -max 3.1 $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max 3.5 $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$apb_arrival -max 9.0 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_arrival -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_arrival -max 9.0 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_arrival -min 0.0 [get_ports {scan_out[16]}]

# RESETS
# Both resets are asserted asynchronously and released through a two-flop synchronizer in their own
# domain, so the pins carry no clock. The bound keeps the pin-to-synchronizer wire short, and hold has
# no meaning for a signal that no clock launches.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# 512-WORD SRAM READS
# These macros give read data 6.4 to 6.6 ns after the clock, so their wrappers capture A_DOUT on the
# second edge after the access. This holds because the wrapper never accesses the macro in two
# consecutive cycles, which its assertion checks. Hold stays on the first edge.
set slow_macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_512x*"]
set_multicycle_path 2 -setup -from $slow_macros
set_multicycle_path 1 -hold -from $slow_macros

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Configuration and status cross as held buses under a four-phase
# handshake whose request and acknowledge pass two-flop synchronizers. Each bus must settle before
# its request leaves the synchronizer on the far side, which takes at least one period of the
# receiving clock (7.692 ns in the core at 130 MHz, 6.667 ns at 150 MHz), and the bound (7.0 and
# 6.4 ns, one core period less the setup uncertainty or less) keeps both directions within that.
# Hold between the two clocks has no meaning.
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
