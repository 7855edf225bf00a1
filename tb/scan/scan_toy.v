// Small stitched netlist with the ports of the decoder, for trying the scan shift bench.
module scan_toy (clk, rst_n, pclk, presetn, sym_valid, sym_ready, sym_i, sym_q, ts_data, ts_valid,
    ts_start, ts_error, apb_addr, apb_sel, apb_enable, apb_write, apb_wdata, apb_strb, apb_prot,
    apb_ready, apb_rdata, apb_slverr, irq, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input pclk;
  input presetn;
  input sym_valid;
  output sym_ready;
  input [2:0] sym_i;
  input [2:0] sym_q;
  output [7:0] ts_data;
  output ts_valid;
  output ts_start;
  output ts_error;
  input [11:0] apb_addr;
  input apb_sel;
  input apb_enable;
  input apb_write;
  input [31:0] apb_wdata;
  input [3:0] apb_strb;
  input [2:0] apb_prot;
  output apb_ready;
  output [31:0] apb_rdata;
  output apb_slverr;
  output irq;
  input scan_en;
  input test_mode;
  input [16:0] scan_in;
  output [16:0] scan_out;

  wire low;
  wire gate_latched;
  wire gated_clk;
  wire [3:0] chain0;
  wire [2:0] chain16;

  sg13g2_tielo u_low (.L_LO(low));

  // CLOCK GATE
  // Closed in function, opened by test_mode alone, with the buffer of a register group
  sg13g2_slgcp_1 u_gate (.GCLK(gate_latched), .GATE(low), .CLK(clk), .SCE(test_mode));
  sg13g2_buf_4 u_gate_buffer (.X(gated_clk), .A(gate_latched));

  // CHAIN 0, ON CLK AND ITS GATED BRANCH
  sg13g2_sdfrbp_1 u_chain0_0 (.Q(chain0[0]), .Q_N(), .CLK(clk), .D(sym_valid), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
  sg13g2_sdfrbp_1 u_chain0_1 (.Q(chain0[1]), .Q_N(), .CLK(gated_clk), .D(sym_i[0]), .RESET_B(rst_n), .SCD(chain0[0]), .SCE(scan_en));
  sg13g2_sdfrbp_1 u_chain0_2 (.Q(chain0[2]), .Q_N(), .CLK(clk), .D(chain0[1]), .RESET_B(rst_n), .SCD(chain0[1]), .SCE(scan_en));
  sg13g2_sdfrbp_1 u_chain0_3 (.Q(chain0[3]), .Q_N(), .CLK(gated_clk), .D(sym_q[0]), .RESET_B(rst_n), .SCD(chain0[2]), .SCE(scan_en));

  // CHAIN 1, ONE FLOP
  sg13g2_sdfrbp_1 u_chain1_0 (.Q(scan_out[1]), .Q_N(), .CLK(clk), .D(sym_i[1]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));

  // CHAIN 16, ON PCLK
  sg13g2_sdfrbp_1 u_chain16_0 (.Q(chain16[0]), .Q_N(), .CLK(pclk), .D(apb_sel), .RESET_B(presetn), .SCD(scan_in[16]), .SCE(scan_en));
  sg13g2_sdfrbp_1 u_chain16_1 (.Q(chain16[1]), .Q_N(), .CLK(pclk), .D(apb_write), .RESET_B(presetn), .SCD(chain16[0]), .SCE(scan_en));
  sg13g2_sdfrbp_1 u_chain16_2 (.Q(chain16[2]), .Q_N(), .CLK(pclk), .D(chain16[1]), .RESET_B(presetn), .SCD(chain16[1]), .SCE(scan_en));

  assign scan_out[0] = chain0[3];
  assign scan_out[16] = chain16[2];
  assign scan_out[15:2] = {14{low}};
  assign sym_ready = low;
  assign ts_data = {8{low}};
  assign ts_valid = low;
  assign ts_start = low;
  assign ts_error = low;
  assign apb_ready = low;
  assign apb_rdata = {32{low}};
  assign apb_slverr = low;
  assign irq = low;
endmodule
