+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
rtl/fec_pkg.sv
rtl/sram_256x16.sv
rtl/fec_rs_gf_mul.sv
rtl/fec_rs_gf_square.sv
rtl/fec_rs_gf_scale.sv
rtl/fec_rs_syndrome.sv
rtl/fec_rs_erasure_list.sv
rtl/fec_rs_decoder.sv
rtl/fec_rs.sv
tb/unit/fec_rs_tb.sv
