+define+FUNCTIONAL
-y ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/fec_pkg.sv
rtl/fec_clock_gate.sv
rtl/sram_256x16.sv
rtl/fec_rs_gf_mul.sv
rtl/fec_rs_gf_square.sv
rtl/fec_rs_gf_scale.sv
rtl/fec_rs_syndrome.sv
rtl/fec_rs_erasure_list.sv
rtl/fec_rs_decoder.sv
rtl/fec_rs.sv
tb/unit/fec_rs_tb.sv
