// Syndromes S0 to S15 of the codeword being received, by Horner's rule one byte a step.
module fec_rs_syndrome (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             accumulate,   // with byte_step, a codeword byte is consumed
  input  logic             first,        // with accumulate, the first byte of the codeword
  input  logic [7:0]       in_byte,
  output logic [15:0][7:0] syndromes
);

  logic [15:0][7:0] previous;
  logic [15:0][7:0] scaled;

  for (genvar j = 0; j < 16; j++) begin : gen_term
    assign previous[j] = first ? 8'h00 : syndromes[j];

    fec_rs_gf_scale #(.EXPONENT(j)) u_scale (
      .value  (previous[j]),
      .scaled (scaled[j])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      syndromes <= '0;
    end else if (restart) begin
      syndromes <= '0;
    end else if (accumulate) begin
      for (int j = 0; j < 16; j++) begin
        syndromes[j] <= scaled[j] ^ in_byte;
      end
    end
  end

endmodule
