// Product of two elements of GF(256) under x^8 + x^4 + x^3 + x^2 + 1.
module fec_rs_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  localparam logic [14:0] FIELD_POLYNOMIAL = 15'h011D;

  logic [14:0] partial;

  always_comb begin
    partial = '0;

    // CARRY-LESS PRODUCT
    for (int i = 0; i < 8; i++) begin
      partial = partial ^ (({7'b0, a} << i) & {15{b[i]}});
    end

    // REDUCTION
    for (int i = 14; i >= 8; i--) begin
      partial = partial ^ ((FIELD_POLYNOMIAL << (i - 8)) & {15{partial[i]}});
    end

    product = partial[7:0];
  end

endmodule
