// Square of an element of GF(256), a fixed linear map.
module fec_rs_gf_square (
  input  logic [7:0] value,
  output logic [7:0] square
);

  localparam logic [14:0] FIELD_POLYNOMIAL = 15'h011D;

  logic [14:0] spread;

  always_comb begin
    spread = '0;

    for (int i = 0; i < 8; i++) begin
      spread[2 * i] = value[i];
    end

    for (int i = 14; i >= 8; i--) begin
      spread = spread ^ ((FIELD_POLYNOMIAL << (i - 8)) & {15{spread[i]}});
    end

    square = spread[7:0];
  end

endmodule
