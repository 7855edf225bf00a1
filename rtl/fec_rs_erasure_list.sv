// Locators of the flagged bytes of the codeword being received, at most 12 of them.
module fec_rs_erasure_list (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             std,
  input  logic             accumulate,   // with byte_step, a codeword byte is consumed
  input  logic             first,        // with accumulate, the first byte of the codeword
  input  logic             in_erasure,
  output logic [11:0][7:0] locators,     // newest in entry 0
  output logic [3:0]       count         // 13 stands for more than 12
);

  import fec_pkg::*;

  localparam int MAX_ERASURES = 12;

  // The first byte is the coefficient of x^(n-1), so its locator is alpha^(n-1).
  logic [7:0] dvbs_first_locator;
  logic [7:0] dss_first_locator;
  logic [7:0] next_locator;
  logic [7:0] locator;
  logic [7:0] following_locator;
  logic [3:0] base_count;

  fec_rs_gf_scale #(.EXPONENT(DVBS_CODEWORD - 1)) u_dvbs_first (
    .value  (8'h01),
    .scaled (dvbs_first_locator)
  );

  fec_rs_gf_scale #(.EXPONENT(DSS_CODEWORD - 1)) u_dss_first (
    .value  (8'h01),
    .scaled (dss_first_locator)
  );

  assign locator = first ? (std ? dss_first_locator : dvbs_first_locator) : next_locator;

  fec_rs_gf_scale #(.EXPONENT(-1)) u_step (
    .value  (locator),
    .scaled (following_locator)
  );

  assign base_count = first ? 4'd0 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_locator <= '0;
      count        <= '0;
      locators     <= '0;
    end else if (restart) begin
      next_locator <= '0;
      count        <= '0;
    end else if (accumulate) begin
      next_locator <= following_locator;

      if (in_erasure && base_count < 4'(MAX_ERASURES + 1)) begin
        count <= base_count + 4'd1;
      end else begin
        count <= base_count;
      end

      if (in_erasure && base_count < 4'(MAX_ERASURES)) begin
        locators <= {locators[10:0], locator};
      end
    end
  end

endmodule
