// Clock gate for one register group, with the buffer that drives its branch of the tree.
module fec_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latched_clk;

  sg13g2_slgcp_1 u_gate (
    .GCLK (latched_clk),
    .GATE (enable),
    .CLK  (clk),
    .SCE  (test_enable)
  );

  sg13g2_buf_4 u_buffer (
    .X (gated_clk),
    .A (latched_clk)
  );

endmodule
