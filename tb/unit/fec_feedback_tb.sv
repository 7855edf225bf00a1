// Unit testbench of the feedback path: reinterleaver delay per branch, pin stream, reference, bit errors.
module fec_feedback_tb;

  import fec_pkg::*;

  logic       clk;
  logic       rst_n;
  logic       restart;
  logic       step;
  logic       std;
  logic [7:0] dss_sync;
  logic       in_byte_step;
  logic [7:0] in_byte;
  logic [7:0] in_index;
  logic [2:0] in_group;
  logic [3:0] in_branch;
  logic       in_framed;
  logic       in_decoded;
  logic       in_accepted;
  logic [2:0] next_soft_x;
  logic [2:0] next_soft_y;
  logic       next_erase_x;
  logic       next_erase_y;
  logic       next_in_valid;
  logic       pin_valid;
  logic       pin_bit;
  logic       ref_valid;
  logic       ref_pinned;
  logic [7:0] ref_byte;
  logic [1:0] bit_errors;

  fec_feedback u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (1'b0),
    .restart       (restart),
    .step          (step),
    .active        (1'b1),
    .std           (std),
    .dss_sync      (dss_sync),
    .in_byte_step  (in_byte_step),
    .in_byte       (in_byte),
    .in_index      (in_index),
    .in_group      (in_group),
    .in_branch     (in_branch),
    .in_framed     (in_framed),
    .in_decoded    (in_decoded),
    .in_accepted   (in_accepted),
    .next_soft_x   (next_soft_x),
    .next_soft_y   (next_soft_y),
    .next_erase_x  (next_erase_x),
    .next_erase_y  (next_erase_y),
    .next_in_valid (next_in_valid),
    .pin_valid     (pin_valid),
    .pin_bit       (pin_bit),
    .ref_valid     (ref_valid),
    .ref_pinned    (ref_pinned),
    .ref_byte      (ref_byte),
    .bit_errors    (bit_errors)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // EXPECTED STREAMS
  // Entries are kept by byte period since the restart: what the reinterleaver took, and what the
  // serializer must take ({written, pinned, byte}).
  logic [8:0]  taken [0:16383];
  logic [9:0]  serial [0:16383];
  int          byte_period;
  int          fill_start;
  int          reint_offset;
  int          errors;
  int          pins_checked;
  int          refs_checked;
  int          error_steps;
  int          codeword_length;
  int          superframe_codewords;
  int          position;
  int          framed_from;
  logic        codeword_decoded;
  logic        codeword_accepted;
  logic [5:0]  model_encoder;
  logic [5:0]  model_known;
  logic [1:0]  expected_errors;
  logic        expect_errors_now;

  task automatic report(input string text);
    errors++;
    if (errors < 12) $display("%0t: %s", $time, text);
  endtask

  function automatic logic [9:0] pin_source(input int period);
    if (period < 0) return 10'd0;
    return serial[period % 16384];
  endfunction

  // ONE STEP
  task automatic take_step(input logic is_byte_step, input int bit_index);
    logic [9:0] entry;
    logic [9:0] reference;
    logic       expected_valid;
    logic       expected_bit;
    logic       code_x;
    logic       code_y;
    logic       known;
    int         source;
    int         branch;

    // idle clocks between steps
    repeat ($urandom_range(2)) begin
      @(negedge clk);
      if (bit_errors !== (expect_errors_now ? expected_errors : 2'd0)) begin
        report($sformatf("bit_errors %0d, expected %0d", bit_errors, expect_errors_now ? expected_errors : 2'd0));
      end
      expect_errors_now = 1'b0;
      step         = 1'b0;
      in_byte_step = 1'b0;
    end
    @(negedge clk);
    if (bit_errors !== (expect_errors_now ? expected_errors : 2'd0)) begin
      report($sformatf("bit_errors %0d, expected %0d", bit_errors, expect_errors_now ? expected_errors : 2'd0));
    end

    // pin consumed with this step: bit bit_index of the entry serialized one period earlier
    entry          = pin_source(byte_period - 1 + reint_offset);
    expected_valid = entry[9] & entry[8];
    expected_bit   = entry[7 - bit_index];
    if (pin_valid !== expected_valid) begin
      report($sformatf("period %0d bit %0d: pin_valid %b, expected %b", byte_period, bit_index, pin_valid, expected_valid));
    end else if (expected_valid && pin_bit !== expected_bit) begin
      report($sformatf("period %0d bit %0d: pin_bit %b, expected %b", byte_period, bit_index, pin_bit, expected_bit));
    end else if (expected_valid) begin
      pins_checked++;
    end

    // reference consumed with a byte step
    if (is_byte_step) begin
      reference = pin_source(byte_period - ERASURE_DELAY + reint_offset);
      if (ref_valid !== (byte_period >= ERASURE_DELAY)) begin
        report($sformatf("period %0d: ref_valid %b", byte_period, ref_valid));
      end else if (ref_valid) begin
        if (ref_pinned !== (!reference[9] || reference[8])) begin
          report($sformatf("period %0d: ref_pinned %b", byte_period, ref_pinned));
        end else if (!ref_pinned && ref_byte !== reference[7:0]) begin
          report($sformatf("period %0d: ref_byte %h, expected %h", byte_period, ref_byte, reference[7:0]));
        end else begin
          refs_checked++;
        end
      end
    end

    // encoder copy on the expected pins, with a few channel errors and erasures
    known         = expected_valid & (&model_known);
    code_x        = expected_bit ^ model_encoder[5] ^ model_encoder[4] ^ model_encoder[3] ^ model_encoder[0];
    code_y        = expected_bit ^ model_encoder[4] ^ model_encoder[3] ^ model_encoder[1] ^ model_encoder[0];
    next_erase_x  = ($urandom_range(9) == 0);
    next_erase_y  = ($urandom_range(9) == 0);
    next_in_valid = ($urandom_range(19) != 0);
    next_soft_x   = {code_x ^ ($urandom_range(7) == 0), 2'($urandom)};
    next_soft_y   = {code_y ^ ($urandom_range(7) == 0), 2'($urandom)};
    expected_errors = 2'(int'(known && next_in_valid && !next_erase_x && (next_soft_x[2] != code_x)) +
                         int'(known && next_in_valid && !next_erase_y && (next_soft_y[2] != code_y)));
    if (expected_errors != 0) error_steps++;
    expect_errors_now = 1'b1;
    model_encoder = {expected_bit & expected_valid, model_encoder[5:1]};
    model_known   = {expected_valid, model_known[5:1]};

    // pass output byte taken with a byte step
    step         = 1'b1;
    in_byte_step = is_byte_step;
    if (is_byte_step) begin
      if (position % codeword_length == 0) begin
        codeword_decoded  = (byte_period >= framed_from + 300) && ($urandom_range(9) != 0);
        codeword_accepted = codeword_decoded && ($urandom_range(3) != 0);
      end
      branch      = position % 12;
      in_byte     = 8'($urandom);
      in_index    = 8'(position % codeword_length);
      in_group    = 3'((position / codeword_length) % superframe_codewords);
      in_branch   = 4'(branch);
      in_framed   = (byte_period >= framed_from);
      in_decoded  = codeword_decoded;
      in_accepted = codeword_accepted;
      taken[byte_period % 16384] = {in_framed && (in_index == 0 || (in_decoded && in_accepted)),
                                    (in_framed && in_index == 0) ? (std ? dss_sync : (in_group == 0 ? 8'hB8 : 8'h47)) : in_byte};
      source = byte_period - branch * INTERLEAVE_DEPTH * INTERLEAVE_CELL;
      serial[(byte_period + 1) % 16384] = (source >= fill_start) ? {1'b1, taken[source % 16384]} : 10'd0;
    end
  endtask

  task automatic run_periods(input int count, input int jump_at);
    for (int period = 0; period < count; period++) begin
      if (period == jump_at) begin
        position   = position + 5;
        fill_start = byte_period;
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        take_step(bit_index == 0, bit_index);
      end
      byte_period++;
      position++;
    end
  endtask

  task automatic restart_pipeline();
    @(negedge clk);
    step         = 1'b0;
    in_byte_step = 1'b0;
    restart      = 1'b1;
    @(negedge clk);
    restart           = 1'b0;
    byte_period       = 0;
    fill_start        = 0;
    model_known       = '0;
    expect_errors_now = 1'b0;
    for (int index = 0; index < 16384; index++) begin
      serial[index] = 10'd0;
    end
  endtask

  initial begin
    if (!$value$plusargs("reint_offset=%d", reint_offset)) reint_offset = 0;
    if (!$value$plusargs("std=%d", std)) std = 1'b0;
    codeword_length      = std ? DSS_CODEWORD : DVBS_CODEWORD;
    superframe_codewords = std ? 6 : 8;
    dss_sync      = 8'h1D;
    errors        = 0;
    pins_checked  = 0;
    refs_checked  = 0;
    error_steps   = 0;
    rst_n         = 1'b0;
    restart       = 1'b0;
    step          = 1'b0;
    in_byte_step  = 1'b0;
    in_byte       = '0;
    in_index      = '0;
    in_group      = '0;
    in_branch     = '0;
    in_framed     = 1'b0;
    in_decoded    = 1'b0;
    in_accepted   = 1'b0;
    next_soft_x   = '0;
    next_soft_y   = '0;
    next_erase_x  = 1'b0;
    next_erase_y  = 1'b0;
    next_in_valid = 1'b0;
    model_encoder = '0;
    codeword_decoded  = 1'b0;
    codeword_accepted = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    restart_pipeline();

    // framing realigned once before it becomes valid
    position    = 7;
    framed_from = 400;
    run_periods(3200, 150);

    // restart in mid-stream
    restart_pipeline();
    position    = $urandom_range(2000);
    framed_from = 100;
    run_periods(4000, -1);

    if (pins_checked < 10000 || refs_checked < 3000 || error_steps < 1000) begin
      report($sformatf("too little checked: %0d pins, %0d references, %0d steps with errors",
                       pins_checked, refs_checked, error_steps));
    end
    if (errors == 0) begin
      $display("PASS fec_feedback_tb: %0d pins, %0d references, %0d steps with bit errors checked",
               pins_checked, refs_checked, error_steps);
    end else begin
      $error("FAIL fec_feedback_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
