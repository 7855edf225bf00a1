// Single-port 512x32 SRAM whose read data is captured two cycles after the access.
module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [31:0] wmask,
  output logic [31:0] rdata
);

  logic [31:0] macro_dout;
  logic        read_issued;
  logic        read_waiting;
  logic        enable_last;

  // BIST port tied off, A_DLY high as the datasheet asks
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Read data leaves the macro 6.4 to 6.6 ns after the clock at the slow corner, so it is captured
  // on the second edge after the access. The constraints carry a two-cycle path from A_DOUT to
  // rdata, which holds only because the macro is never accessed in two consecutive cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued  <= 1'b0;
      read_waiting <= 1'b0;
      enable_last  <= 1'b0;
    end else begin
      read_issued  <= enable & ~write;
      read_waiting <= read_issued;
      enable_last  <= enable;
    end
  end

  // The read register loads only after a read, so its clock is gated by the read flag
  logic read_clk;

  fec_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_waiting),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  // SPACED ACCESSES
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(enable && enable_last))
        else $error("sram_512x32: access in two consecutive cycles");
    end
  end

endmodule
