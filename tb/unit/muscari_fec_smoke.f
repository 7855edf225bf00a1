-timescale 1ns/1ps
-DFUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/fec_pkg.sv
rtl/fec_regs_pkg.sv
rtl/fec_sync_bit.sv
rtl/fec_reset_sync.sv
rtl/fec_clock_gate.sv
rtl/sram_256x16.sv
rtl/sram_256x64.sv
rtl/sram_512x32.sv
rtl/sram_512x64.sv
rtl/fec_sync_depuncture.sv
rtl/fec_sync_node.sv
rtl/fec_sync_search.sv
rtl/fec_sync_lock.sv
rtl/fec_sync.sv
rtl/fec_viterbi_butterfly.sv
rtl/fec_viterbi_traceback.sv
rtl/fec_viterbi.sv
rtl/fec_deint.sv
rtl/fec_rs_gf_mul.sv
rtl/fec_rs_gf_scale.sv
rtl/fec_rs_gf_square.sv
rtl/fec_rs_syndrome.sv
rtl/fec_rs_erasure_list.sv
rtl/fec_rs_decoder.sv
rtl/fec_rs.sv
rtl/fec_pass_framing.sv
rtl/fec_pass.sv
rtl/fec_feedback.sv
rtl/fec_delay_segment.sv
rtl/fec_delay.sv
rtl/fec_regs.sv
rtl/fec_config_cdc.sv
rtl/fec_status_cdc.sv
rtl/fec_counters.sv
rtl/fec_output.sv
rtl/muscari_fec.sv
tb/unit/muscari_fec_smoke_tb.sv
