// Multiplication by the fixed field element alpha^EXPONENT.
module fec_rs_gf_scale #(
  parameter int EXPONENT = 0
) (
  input  logic [7:0] value,
  output logic [7:0] scaled
);

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] element;
    element = 8'h01;
    for (int i = 0; i < ((exponent % 255) + 255) % 255; i++) begin
      element = {element[6:0], 1'b0} ^ (8'h1D & {8{element[7]}});
    end
    return element;
  endfunction

  localparam logic [7:0] FACTOR = alpha_power(EXPONENT);

  fec_rs_gf_mul u_mul (
    .a       (value),
    .b       (FACTOR),
    .product (scaled)
  );

endmodule
