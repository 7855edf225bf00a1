+define+FUNCTIONAL
-y ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/fec_pkg.sv
rtl/fec_clock_gate.sv
rtl/sram_512x64.sv
rtl/fec_delay_segment.sv
rtl/fec_delay.sv
tb/unit/fec_delay_tb.sv
