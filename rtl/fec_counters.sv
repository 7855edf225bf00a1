// Codeword and channel bit error counters in the core domain.
module fec_counters #(
  parameter int NUM_PASSES = 3
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             clear,
  input  logic [NUM_PASSES-1:0]            result_valid,
  input  logic [NUM_PASSES-1:0]            result_accepted,
  input  logic [NUM_PASSES-1:0]            result_changed,
  input  logic [NUM_PASSES-1:0][4:0]       result_bytes,
  input  logic [1:0]                       bit_errors,
  output logic [31:0]                      bit_error_count,
  output logic [NUM_PASSES-1:0][3:0][31:0] pass_counts
);

  import fec_regs_pkg::*;

  // Results are registered first so that the adders start from flops placed beside them
  logic [NUM_PASSES-1:0]      valid;
  logic [NUM_PASSES-1:0]      accepted;
  logic [NUM_PASSES-1:0]      changed;
  logic [NUM_PASSES-1:0][4:0] bytes;
  logic [1:0]                 errors;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid    <= '0;
      accepted <= '0;
      changed  <= '0;
      bytes    <= '0;
      errors   <= '0;
    end else begin
      valid    <= result_valid;
      accepted <= result_accepted;
      changed  <= result_changed;
      bytes    <= result_bytes;
      errors   <= bit_errors;
    end
  end

  // CHANNEL BIT ERRORS
  logic error_clk;

  fec_clock_gate u_error_gate (
    .clk         (clk),
    .enable      ((errors != 2'd0) | clear),
    .test_enable (test_mode),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_error_count <= '0;
    end else if (clear) begin
      bit_error_count <= '0;
    end else begin
      bit_error_count <= bit_error_count + {30'd0, errors};
    end
  end

  // PER PASS
  // Each pass's counters move only on a result of that pass, so they share a gate
  for (genvar pass = 0; pass < NUM_PASSES; pass++) begin : gen_pass
    logic [3:0][31:0] increment;
    logic             count_clk;

    fec_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (valid[pass] | clear),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_comb begin
      increment                        = '0;
      increment[COUNT_CODEWORDS]       = {31'd0, valid[pass]};
      increment[COUNT_CORRECTED]       = {31'd0, valid[pass] & accepted[pass] & changed[pass]};
      increment[COUNT_UNCORRECTABLE]   = {31'd0, valid[pass] & ~accepted[pass]};
      increment[COUNT_CORRECTED_BYTES] = (valid[pass] && accepted[pass]) ? {27'd0, bytes[pass]} : 32'd0;
    end

    for (genvar kind = 0; kind < 4; kind++) begin : gen_kind
      always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
          pass_counts[pass][kind] <= '0;
        end else if (clear) begin
          pass_counts[pass][kind] <= '0;
        end else begin
          pass_counts[pass][kind] <= pass_counts[pass][kind] + increment[kind];
        end
      end
    end
  end

endmodule
