--timescale 1ns/1ps
rtl/fec_pkg.sv
rtl/fec_sync_depuncture.sv
rtl/fec_sync_node.sv
rtl/fec_sync_search.sv
rtl/fec_sync_lock.sv
rtl/fec_sync.sv
tb/unit/fec_sync_tb.sv
