+define+FUNCTIONAL
-y ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/fec_pkg.sv
rtl/fec_clock_gate.sv
rtl/sram_256x16.sv
rtl/sram_256x64.sv
rtl/sram_512x32.sv
rtl/sram_512x64.sv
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
rtl/fec_delay_segment.sv
rtl/fec_delay.sv
rtl/fec_feedback.sv
tb/unit/fec_pass_tb.sv
