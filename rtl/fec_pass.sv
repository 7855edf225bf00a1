// One decoding pass: Viterbi decoder, byte assembly with erasure flags, deinterleaver and Reed-Solomon decoder.
module fec_pass
  import fec_pkg::*;
#(
  parameter int PASS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        active,
  input  logic        restart,
  input  logic        step,
  input  logic        std,
  input  logic [7:0]  dss_sync,
  input  logic [2:0]  soft_x,
  input  logic [2:0]  soft_y,
  input  logic        erase_x,
  input  logic        erase_y,
  input  logic        in_valid,
  input  logic        pin_valid,
  input  logic        pin_bit,
  input  logic        ref_valid,
  input  logic        ref_pinned,
  input  logic [7:0]  ref_byte,
  input  logic        fr_locked,
  input  logic [10:0] fr_byte,
  input  logic [2:0]  fr_bit,
  output logic        dec_bit,
  output logic        dec_valid,
  output logic [9:0]  metric0,
  output logic        out_byte_step,
  output logic [7:0]  out_byte,
  output logic [7:0]  out_index,
  output logic [2:0]  out_group,
  output logic [3:0]  out_branch,
  output logic        out_framed,
  output logic        out_decoded,
  output logic        out_accepted,
  output logic        result_valid,
  output logic        result_accepted,
  output logic        result_changed,
  output logic [4:0]  result_bytes
);

  localparam int FILL_STEPS = (PASS - 1) * DELAY_STEPS;

  logic       gated_clk;
  logic       input_real;
  logic       byte_step;
  logic [3:0] branch;
  logic       codeword_start;
  logic       codeword_decode;
  logic       framed_long;
  logic [7:0] decisions;                   // last eight decisions, the newest in bit 0
  logic       erasure;
  logic [7:0] deint_byte;
  logic       deint_erasure;
  logic       rs_start;

  // CLOCK GATE
  fec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active & (step | restart)),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // INPUT FILL
  // The delay line before pass 3 carries the unfilled output of the one before it for another
  // D steps, so each pass counts its own fill as well.
  if (PASS == 1) begin : gen_first_pass
    assign input_real = in_valid;
  end else begin : gen_later_pass
    logic [15:0] fill_count;
    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_count <= '0;
      end else if (restart) begin
        fill_count <= '0;
      end else if (fill_count != 16'(FILL_STEPS)) begin
        fill_count <= fill_count + 16'd1;
      end
    end
    assign input_real = in_valid & (fill_count == 16'(FILL_STEPS));
  end

  // VITERBI DECODER
  fec_viterbi u_viterbi (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .active    (active),
    .restart   (restart),
    .step      (step),
    .soft_x    (soft_x),
    .soft_y    (soft_y),
    .erase_x   (erase_x | ~input_real),
    .erase_y   (erase_y | ~input_real),
    .pin_valid (pin_valid),
    .pin_bit   (pin_bit),
    .dec_bit   (dec_bit),
    .dec_valid (dec_valid),
    .metric0   (metric0)
  );

  // FRAMING
  fec_pass_framing #(.PASS(PASS)) u_framing (
    .clk             (gated_clk),
    .rst_n           (rst_n),
    .active          (active),
    .restart         (restart),
    .step            (step),
    .std             (std),
    .fr_locked       (fr_locked),
    .fr_byte         (fr_byte),
    .fr_bit          (fr_bit),
    .byte_step       (byte_step),
    .branch          (branch),
    .codeword_start  (codeword_start),
    .codeword_decode (codeword_decode),
    .out_index       (out_index),
    .out_group       (out_group),
    .out_branch      (out_branch),
    .framed          (out_framed),
    .framed_long     (framed_long)
  );

  // BYTE ASSEMBLY
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      decisions <= '0;
    end else if (restart) begin
      decisions <= '0;
    end else begin
      decisions <= {decisions[6:0], dec_bit};
    end
  end

  // A byte that the previous pass did not pin is an erasure where this pass decides it otherwise
  assign erasure = ref_valid & ~ref_pinned & (decisions != ref_byte);

  // DEINTERLEAVER AND REED-SOLOMON DECODER
  fec_deint u_deint (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .test_mode   (test_mode),
    .byte_step   (byte_step),
    .branch      (branch),
    .in_byte     (decisions),
    .in_erasure  (erasure),
    .out_byte    (deint_byte),
    .out_erasure (deint_erasure)
  );

  fec_rs u_rs (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .test_mode       (test_mode),
    .std             (std),
    .byte_step       (byte_step),
    .in_byte         (deint_byte),
    .in_erasure      (deint_erasure),
    .in_start        (codeword_start),
    .in_decode       (codeword_decode),
    .out_byte        (out_byte),
    .out_start       (rs_start),
    .out_decoded     (out_decoded),
    .out_accepted    (out_accepted),
    .result_valid    (result_valid),
    .result_accepted (result_accepted),
    .result_changed  (result_changed),
    .result_bytes    (result_bytes)
  );

  assign out_byte_step = byte_step;

  // CODEWORD ALIGNMENT
  always_ff @(posedge clk) begin
    if (rst_n && byte_step && framed_long) begin
      assert (rs_start == (out_index == 8'd0))
        else $error("fec_pass %0d: Reed-Solomon codeword start off the framing", PASS);
    end
  end

endmodule
