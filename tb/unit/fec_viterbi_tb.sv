`timescale 1ns / 1ps

module fec_viterbi_tb;

  localparam int MAX_STEPS = 32768;

  // DUT PORTS
  logic       clk = 1'b0;
  logic       rst_n;
  logic       test_mode;
  logic       active;
  logic       restart;
  logic       step;
  logic [2:0] soft_x;
  logic [2:0] soft_y;
  logic       erase_x;
  logic       erase_y;
  logic       pin_valid;
  logic       pin_bit;
  logic       dec_bit;
  logic       dec_valid;
  logic [9:0] metric0;

  always #3.846 clk = ~clk;

  fec_viterbi dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .active    (active),
    .restart   (restart),
    .step      (step),
    .soft_x    (soft_x),
    .soft_y    (soft_y),
    .erase_x   (erase_x),
    .erase_y   (erase_y),
    .pin_valid (pin_valid),
    .pin_bit   (pin_bit),
    .dec_bit   (dec_bit),
    .dec_valid (dec_valid),
    .metric0   (metric0)
  );

  // STIMULUS OF ONE CASE
  bit       sent [MAX_STEPS];
  bit [2:0] stream_x [MAX_STEPS];
  bit [2:0] stream_y [MAX_STEPS];
  bit       erased_x [MAX_STEPS];
  bit       erased_y [MAX_STEPS];
  bit       pinned [MAX_STEPS];
  bit       expected [MAX_STEPS];
  bit [9:0] expected_metric [MAX_STEPS];
  bit [63:0] decisions [MAX_STEPS];

  bit [5:0] encoder;
  int       latency;
  int       passed;
  int       failed;
  int       longest_traceback;
  int       retries;

  // Approximately normal, from the sum of twelve uniform draws
  function automatic real gaussian();
    real sum = 0.0;
    for (int i = 0; i < 12; i++) begin
      sum += real'($urandom_range(0, 9999)) / 10000.0;
    end
    return sum - 6.0;
  endfunction

  // Noise kinds: 0 none, 1 light (confidence only, never the wrong side), 2 channel with sigma
  function automatic bit [2:0] soft_value(input bit code_bit, input int noise, input real sigma);
    real level;
    int  quantized;
    bit [2:0] offset;
    case (noise)
      0: begin
        return code_bit ? 3'd7 : 3'd0;
      end
      1: begin
        offset = 3'($urandom_range(0, 3));
        return code_bit ? 3'd7 - offset : offset;
      end
      default: begin
        level = (code_bit ? 1.0 : -1.0) + sigma * gaussian();
        quantized = int'($floor(2.0 * level + 4.0));
        if (quantized < 0) begin
          quantized = 0;
        end
        if (quantized > 7) begin
          quantized = 7;
        end
        return 3'(quantized);
      end
    endcase
  endfunction

  // Puncture rows per rate: 0 none, 1 rate 3/4 (X 101, Y 110), 2 rate 7/8 (X 1000101, Y 1111010)
  function automatic bit punctured(input int puncture, input int index, input bit is_y);
    case (puncture)
      1: return is_y ? (index % 3 == 2) : (index % 3 == 1);
      2: return is_y ? (index % 7 == 4 || index % 7 == 6)
                     : (index % 7 == 1 || index % 7 == 2 || index % 7 == 3 || index % 7 == 5);
      default: return 1'b0;
    endcase
  endfunction

  task automatic generate_case(input int steps, input int noise, input real sigma,
                               input int strong_spacing, input int puncture, input int pin_percent);
    bit u;
    bit code_x;
    bit code_y;
    int next_strong;
    next_strong = (strong_spacing > 0) ? $urandom_range(strong_spacing, 2 * strong_spacing) : -1;
    for (int n = 0; n < steps; n++) begin
      u       = 1'($urandom_range(0, 1));
      code_x  = u ^ encoder[5] ^ encoder[4] ^ encoder[3] ^ encoder[0];
      code_y  = u ^ encoder[4] ^ encoder[3] ^ encoder[1] ^ encoder[0];
      encoder = {u, encoder[5:1]};
      sent[n] = u;
      stream_x[n] = soft_value(code_x, noise, sigma);
      stream_y[n] = soft_value(code_y, noise, sigma);
      if (n == next_strong) begin
        stream_x[n] = code_x ? 3'd0 : 3'd7;
        next_strong = n + $urandom_range(strong_spacing, 2 * strong_spacing);
      end
      erased_x[n] = punctured(puncture, n, 1'b0);
      erased_y[n] = punctured(puncture, n, 1'b1);
      if (erased_x[n]) begin
        stream_x[n] = 3'd0;
      end
      if (erased_y[n]) begin
        stream_y[n] = 3'd0;
      end
      pinned[n] = ($urandom_range(0, 99) < pin_percent);
    end
  endtask

  // REFERENCE DECODER
  // Add-compare-select with modulo metrics, ties to the even predecessor and the pin override,
  // then a traceback from state 0 at the end of groups 27, 39, 51 and so on, one step at a time.
  function automatic bit [3:0] branch(input int n, input bit [5:0] previous, input bit u);
    bit code_x;
    bit code_y;
    bit [3:0] sum;
    code_x = u ^ previous[5] ^ previous[4] ^ previous[3] ^ previous[0];
    code_y = u ^ previous[4] ^ previous[3] ^ previous[1] ^ previous[0];
    sum = 4'd0;
    if (!erased_x[n]) begin
      sum += code_x ? 4'(3'd7 - stream_x[n]) : 4'(stream_x[n]);
    end
    if (!erased_y[n]) begin
      sum += code_y ? 4'(3'd7 - stream_y[n]) : 4'(stream_y[n]);
    end
    return sum;
  endfunction

  task automatic reference_decode(input int steps, input bit use_pins);
    bit [9:0] metrics [64];
    bit [9:0] updated [64];
    bit [9:0] candidate_even;
    bit [9:0] candidate_odd;
    bit [9:0] difference;
    bit [5:0] state;
    bit       decision;
    int       last_group;
    for (int s = 0; s < 64; s++) begin
      metrics[s] = '0;
    end
    for (int n = 0; n < steps; n++) begin
      for (int s = 0; s < 64; s++) begin
        candidate_even = metrics[(2 * s) % 64] + 10'(branch(n, 6'((2 * s) % 64), s[5]));
        candidate_odd  = metrics[(2 * s) % 64 + 1] + 10'(branch(n, 6'((2 * s) % 64 + 1), s[5]));
        difference     = candidate_even - candidate_odd;
        decision       = (difference != 0) && !difference[9];
        updated[s]     = decision ? candidate_odd : candidate_even;
        decisions[n][s] = decision;
      end
      if (use_pins && pinned[n]) begin
        for (int s = 0; s < 64; s++) begin
          if (s[5] != sent[n]) begin
            updated[s]      = updated[s ^ 32] + 10'd32;
            decisions[n][s] = decisions[n][s ^ 32];
          end
        end
      end
      metrics = updated;
      expected_metric[n] = metrics[0];
    end
    for (int n = 0; n < steps; n++) begin
      expected[n] = 1'b0;
    end
    for (int k = 0; 8 * (27 + 12 * k) + 7 < steps; k++) begin
      last_group = 27 + 12 * k;
      state = '0;
      for (int t = 8 * last_group + 7; t >= 8 * (last_group - 27); t--) begin
        decision = decisions[t][state];
        if (t < 8 * (last_group - 15) && t >= 6) begin
          expected[t - 6] = decision;
        end
        state = {state[4:0], decision};
      end
    end
  endtask

  // RUN ONE CASE
  // Inputs change on the falling edge. The outputs seen there are what the next rising edge
  // consumes, so every step m checks that dec_valid rises exactly at m = latency, that dec_bit is 0
  // before it and that it equals the bit sent at input m - latency after it.
  task automatic run_case(input string name, input int steps, input int gap_percent, input bit use_pins,
                          input int allowed_errors, output int bit_errors);
    int  consumed;
    int  checked;
    int  protocol_errors;
    int  model_errors;
    bit  go;

    reference_decode(steps, use_pins);

    @(negedge clk);
    restart = 1'b1;
    step    = 1'b0;
    @(negedge clk);
    restart = 1'b0;

    consumed        = 0;
    checked         = 0;
    bit_errors      = 0;
    protocol_errors = 0;
    model_errors    = 0;

    while (consumed < steps) begin
      go = ($urandom_range(0, 99) >= gap_percent);
      if (go) begin
        if (dec_valid !== (consumed >= latency)) begin
          protocol_errors++;
          if (protocol_errors <= 3) begin
            $display("%s: dec_valid is %b at step %0d", name, dec_valid, consumed);
          end
        end else if (!dec_valid && dec_bit !== 1'b0) begin
          protocol_errors++;
          if (protocol_errors <= 3) begin
            $display("%s: dec_bit is %b before the first decision at step %0d", name, dec_bit, consumed);
          end
        end else if (dec_valid) begin
          checked++;
          if (dec_bit !== sent[consumed - latency]) begin
            bit_errors++;
          end
          if (dec_bit !== expected[consumed - latency]) begin
            model_errors++;
          end
        end
        if (metric0 !== ((consumed >= 2) ? expected_metric[consumed - 2] : 10'd0)) begin
          model_errors++;
          if (model_errors <= 3) begin
            $display("%s: metric0 is %0d at step %0d", name, metric0, consumed);
          end
        end
      end

      // Idle cycles carry random values that must not be consumed
      step      = go;
      soft_x    = go ? stream_x[consumed] : 3'($urandom_range(0, 7));
      soft_y    = go ? stream_y[consumed] : 3'($urandom_range(0, 7));
      erase_x   = go ? erased_x[consumed] : 1'($urandom_range(0, 1));
      erase_y   = go ? erased_y[consumed] : 1'($urandom_range(0, 1));
      pin_valid = go ? use_pins && pinned[consumed] : 1'($urandom_range(0, 1));
      pin_bit   = go ? sent[consumed] : 1'($urandom_range(0, 1));
      if (go) begin
        consumed++;
      end
      @(negedge clk);
    end
    step      = 1'b0;
    pin_valid = 1'b0;

    if (protocol_errors == 0 && model_errors == 0 && bit_errors <= allowed_errors && checked > 0) begin
      passed++;
      $display("PASS %s: %0d decisions checked, %0d bit errors", name, checked, bit_errors);
    end else begin
      failed++;
      $display("FAIL %s: %0d decisions checked, %0d bit errors (at most %0d allowed), %0d protocol errors, %0d differences from the reference",
               name, checked, bit_errors, allowed_errors, protocol_errors, model_errors);
    end
  endtask

  // TRACEBACK BUDGET
  int traceback_clocks;

  always @(posedge clk) begin
    if (rst_n && !dut.u_traceback.idle) begin
      traceback_clocks++;
      if (dut.u_traceback.mode == dut.u_traceback.DATA && dut.u_traceback.wanted && dut.u_traceback.blocked) begin
        retries++;
      end
    end else begin
      if (traceback_clocks > longest_traceback) begin
        longest_traceback = traceback_clocks;
      end
      traceback_clocks = 0;
    end
  end

  // KNOWN OUTPUTS
  always @(posedge clk) begin
    if (rst_n && $isunknown({dec_bit, dec_valid, metric0})) begin
      failed++;
      $display("FAIL outputs unknown at %0t", $time);
    end
  end

  // SEQUENCE OF CASES
  initial begin
    int errors;
    int errors_unpinned;
    int errors_pinned;

    if (!$value$plusargs("latency=%d", latency)) begin
      latency = 320;
    end
    passed            = 0;
    failed            = 0;
    longest_traceback = 0;
    retries           = 0;
    traceback_clocks  = 0;
    encoder           = 6'($urandom_range(0, 63));

    rst_n     = 1'b1;
    test_mode = 1'b0;
    active    = 1'b1;
    restart   = 1'b0;
    step      = 1'b0;
    soft_x    = '0;
    soft_y    = '0;
    erase_x   = 1'b0;
    erase_y   = 1'b0;
    pin_valid = 1'b0;
    pin_bit   = 1'b0;

    // A falling edge of rst_n also under a two-state start, where the gated clocks are still off
    #1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    if (metric0 !== 10'd0) begin
      failed++;
      $display("FAIL metric0 is %0d after reset", metric0);
    end

    generate_case(3000, 0, 0.0, 0, 0, 0);
    run_case("clean rate 1/2, a step every clock", 3000, 0, 1'b0, 0, errors);

    generate_case(3000, 0, 0.0, 0, 0, 0);
    run_case("clean rate 1/2, random gaps", 3000, 40, 1'b0, 0, errors);

    generate_case(6000, 1, 0.0, 40, 0, 0);
    run_case("light noise with strong errors, a step every clock", 6000, 0, 1'b0, 0, errors);

    generate_case(6000, 1, 0.0, 40, 0, 0);
    run_case("light noise with strong errors, random gaps", 6000, 60, 1'b0, 0, errors);

    generate_case(4000, 1, 0.0, 0, 1, 0);
    run_case("rate 3/4 punctured, light noise", 4000, 10, 1'b0, 0, errors);

    generate_case(4000, 0, 0.0, 0, 2, 0);
    run_case("rate 7/8 punctured, clean", 4000, 0, 1'b0, 0, errors);

    generate_case(6000, 1, 0.0, 40, 0, 50);
    run_case("pins on half of the steps, light noise", 6000, 20, 1'b1, 0, errors);

    // Heavy channel noise, the same samples decoded without and with pins
    generate_case(20000, 2, 1.0, 0, 0, 50);
    run_case("heavy noise without pins", 20000, 0, 1'b0, 20000, errors_unpinned);
    run_case("heavy noise with pins", 20000, 0, 1'b1, 20000, errors_pinned);
    if (errors_unpinned >= 50 && errors_pinned * 4 < errors_unpinned) begin
      passed++;
      $display("PASS pins help: %0d bit errors without pins, %0d with pins", errors_unpinned, errors_pinned);
    end else begin
      failed++;
      $display("FAIL pins help: %0d bit errors without pins, %0d with pins", errors_unpinned, errors_pinned);
    end

    if (longest_traceback > 84) begin
      failed++;
      $display("FAIL traceback took %0d clocks, budget 84", longest_traceback);
    end else begin
      passed++;
      $display("PASS traceback took at most %0d clocks (budget 84), %0d reads waited a cycle",
               longest_traceback, retries);
    end

    $display("fec_viterbi_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "fec_viterbi_tb failed");
    end
    $finish;
  end

endmodule
