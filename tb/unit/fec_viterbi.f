-DFUNCTIONAL
--timescale 1ns/1ps
-Wno-SPECIFYIGN
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/fec_pkg.sv
rtl/fec_clock_gate.sv
rtl/sram_256x64.sv
rtl/fec_viterbi_butterfly.sv
rtl/fec_viterbi_traceback.sv
rtl/fec_viterbi.sv
tb/unit/fec_viterbi_tb.sv
