// Three-pass loop testbench: passes, delay lines and feedback paths on an encoded, interleaved stream.
module fec_pass_tb;

  import fec_pkg::*;

  localparam int PASSES     = 3;
  localparam int STEPS      = 92000;
  localparam int CAND_STEP  = 2003;           // node sync realigns its framing here
  localparam int LOCK_STEP  = 4000;
  localparam int Y_OFFSET   = 4096;           // interleaver-input index -4096 is array entry 0
  localparam int CHECK_FROM = CAND_STEP / 8;  // channel bytes before this were assembled misaligned
  localparam int HISTORY    = 131072;

  logic        clk;
  logic        rst_n;
  logic        restart;
  logic        step;
  logic        std;
  logic [7:0]  dss_sync;
  logic        fr_locked;
  logic [10:0] fr_byte;
  logic [2:0]  fr_bit;

  // pass inputs
  logic [2:0]  soft_x       [1:PASSES];
  logic [2:0]  soft_y       [1:PASSES];
  logic        in_valid     [1:PASSES];
  logic        pin_valid    [1:PASSES];
  logic        pin_bit      [1:PASSES];
  logic        ref_valid    [1:PASSES];
  logic        ref_pinned   [1:PASSES];
  logic [7:0]  ref_byte     [1:PASSES];

  // pass outputs
  logic        dec_bit      [1:PASSES];
  logic        out_byte_step[1:PASSES];
  logic [7:0]  out_byte     [1:PASSES];
  logic [7:0]  out_index    [1:PASSES];
  logic [2:0]  out_group    [1:PASSES];
  logic [3:0]  out_branch   [1:PASSES];
  logic        out_framed   [1:PASSES];
  logic        out_decoded  [1:PASSES];
  logic        out_accepted [1:PASSES];

  // delay line and feedback outputs, index k feeds pass k + 1
  logic [2:0]  delay_x      [1:PASSES-1];
  logic [2:0]  delay_y      [1:PASSES-1];
  logic        delay_fill   [1:PASSES-1];
  logic [1:0]  bit_errors   [1:PASSES-1];

  logic [7:0]  decisions    [1:PASSES];
  logic        erasure      [1:PASSES];

  assign in_valid[1]   = 1'b1;
  assign pin_valid[1]  = 1'b0;
  assign pin_bit[1]    = 1'b0;
  assign ref_valid[1]  = 1'b0;
  assign ref_pinned[1] = 1'b0;
  assign ref_byte[1]   = 8'd0;

  // An extra step into pass 2 (+extra_delay=1) breaks the loop latency on purpose
  int         extra_delay;
  logic [6:0] late_step;

  always_ff @(posedge clk) begin
    if (restart) begin
      late_step <= '0;
    end else if (step) begin
      late_step <= {delay_fill[1], delay_x[1], delay_y[1]};
    end
  end

  assign {in_valid[2], soft_x[2], soft_y[2]} = (extra_delay != 0) ? late_step : {delay_fill[1], delay_x[1], delay_y[1]};

  for (genvar k = 3; k <= PASSES; k++) begin : gen_pass_input
    assign soft_x[k]   = delay_x[k-1];
    assign soft_y[k]   = delay_y[k-1];
    assign in_valid[k] = delay_fill[k-1];
  end

  // PASSES
  for (genvar k = 1; k <= PASSES; k++) begin : gen_pass
    fec_pass #(.PASS(k)) u_pass (
      .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .active (1'b1), .restart (restart), .step (step),
      .std (std), .dss_sync (dss_sync), .soft_x (soft_x[k]), .soft_y (soft_y[k]),
      .erase_x (1'b0), .erase_y (1'b0), .in_valid (in_valid[k]), .pin_valid (pin_valid[k]), .pin_bit (pin_bit[k]),
      .ref_valid (ref_valid[k]), .ref_pinned (ref_pinned[k]), .ref_byte (ref_byte[k]),
      .fr_locked (fr_locked), .fr_byte (fr_byte), .fr_bit (fr_bit),
      .dec_bit (dec_bit[k]), .dec_valid (), .metric0 (),
      .out_byte_step (out_byte_step[k]), .out_byte (out_byte[k]), .out_index (out_index[k]),
      .out_group (out_group[k]), .out_branch (out_branch[k]), .out_framed (out_framed[k]),
      .out_decoded (out_decoded[k]), .out_accepted (out_accepted[k]),
      .result_valid (), .result_accepted (), .result_changed (), .result_bytes ()
    );
    assign decisions[k] = u_pass.decisions;
    assign erasure[k]   = u_pass.erasure;
  end

  // DELAY LINES AND FEEDBACK
  for (genvar k = 1; k < PASSES; k++) begin : gen_feedback
    fec_delay u_delay (
      .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .restart (restart), .step (step),
      .in_soft_x (soft_x[k]), .in_soft_y (soft_y[k]),
      .out_soft_x (delay_x[k]), .out_soft_y (delay_y[k]), .fill_valid (delay_fill[k])
    );

    fec_feedback u_feedback (
      .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .restart (restart), .step (step), .active (1'b1),
      .std (std), .dss_sync (dss_sync),
      .in_byte_step (out_byte_step[k]), .in_byte (out_byte[k]), .in_index (out_index[k]),
      .in_group (out_group[k]), .in_branch (out_branch[k]), .in_framed (out_framed[k]),
      .in_decoded (out_decoded[k]), .in_accepted (out_accepted[k]),
      .next_soft_x (soft_x[k+1]), .next_soft_y (soft_y[k+1]), .next_erase_x (1'b0), .next_erase_y (1'b0),
      .next_in_valid (in_valid[k+1]),
      .pin_valid (pin_valid[k+1]), .pin_bit (pin_bit[k+1]), .ref_valid (ref_valid[k+1]),
      .ref_pinned (ref_pinned[k+1]), .ref_byte (ref_byte[k+1]), .bit_errors (bit_errors[k])
    );
  end

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // TRANSMITTED STREAM
  int         codeword_length;
  int         frame_length;
  logic [7:0] stream [0:16383];             // interleaver-input order, index y + Y_OFFSET
  logic       clean  [0:127];               // per codeword, index codeword + 32

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    product = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (b[bit_index]) product ^= a;
      a = a[7] ? ((a << 1) ^ 8'h1D) : (a << 1);
    end
    return product;
  endfunction

  function automatic int floor_div(input int value, input int divisor);
    return (value >= 0) ? value / divisor : -((divisor - 1 - value) / divisor);
  endfunction

  function automatic int modulo(input int value, input int divisor);
    return value - divisor * floor_div(value, divisor);
  endfunction

  // Codewords in interleaver-input order, RS encoded, with every fifth one corrupted past correction
  task automatic build_stream();
    logic [7:0] generator [0:16];
    logic [7:0] parity    [0:15];
    logic [7:0] root;
    logic [7:0] feedback;
    int         first;
    codeword_length = std ? DSS_CODEWORD : DVBS_CODEWORD;
    frame_length    = std ? DSS_SUPERFRAME : DVBS_SUPERFRAME;

    generator[0] = 8'd1;
    for (int i = 1; i <= 16; i++) generator[i] = 8'd0;
    root = 8'd1;
    for (int i = 0; i < 16; i++) begin
      for (int k = 16; k > 0; k--) generator[k] = generator[k - 1] ^ gf_multiply(generator[k], root);
      generator[0] = gf_multiply(generator[0], root);
      root = gf_multiply(root, 8'h02);
    end

    for (int codeword = -32; codeword < 96; codeword++) begin
      first = codeword * codeword_length + Y_OFFSET;
      if (first < 0 || first + codeword_length > 16384) continue;
      stream[first] = std ? dss_sync : ((modulo(codeword, 8) == 0) ? 8'hB8 : 8'h47);
      for (int i = 1; i < codeword_length - 16; i++) stream[first + i] = 8'($urandom);
      for (int i = 0; i < 16; i++) parity[i] = 8'd0;
      for (int i = 0; i < codeword_length - 16; i++) begin
        feedback = stream[first + i] ^ parity[15];
        for (int k = 15; k > 0; k--) parity[k] = parity[k - 1] ^ gf_multiply(feedback, generator[k]);
        parity[0] = gf_multiply(feedback, generator[0]);
      end
      for (int i = 0; i < 16; i++) stream[first + codeword_length - 16 + i] = parity[15 - i];
      clean[codeword + 32] = 1'b1;
      if (codeword >= 0 && modulo(codeword, 5) == 3) begin
        for (int i = 1; i <= 20; i++) stream[first + 3 * i] ^= 8'($urandom_range(255, 1));
        clean[codeword + 32] = 1'b0;
      end
    end
  endtask

  function automatic int source_index(input int channel_byte);
    return channel_byte - INTERLEAVE_DEPTH * INTERLEAVE_CELL * modulo(channel_byte, INTERLEAVE_DEPTH);
  endfunction

  function automatic int channel_position(input int y);
    return y + INTERLEAVE_DEPTH * INTERLEAVE_CELL * modulo(y, INTERLEAVE_DEPTH);
  endfunction

  function automatic logic channel_bit(input int bit_number);
    logic [7:0] value;
    if (source_index(floor_div(bit_number, 8)) < -Y_OFFSET) return 1'b0;
    value = stream[source_index(floor_div(bit_number, 8)) + Y_OFFSET];
    return value[7 - modulo(bit_number, 8)];
  endfunction

  // EXPECTED PINS AND DECODES
  // first_framed[k] is the first channel byte whose label pass k takes as framed
  int first_framed [1:PASSES];
  int lock_seen;

  // Pins into pass k + 1 come from pass k: bytes of its accepted codewords, and every sync byte
  // from the framing alone, also where the next pass still takes an unfilled delay line
  function automatic logic expect_pin(input int k, input int channel_byte);
    int   y;
    int   start;
    logic decoded;
    y = source_index(channel_byte);
    if (y < -Y_OFFSET || first_framed[k] < 0) return 1'b0;
    start   = y - modulo(y, codeword_length);
    decoded = (start >= first_framed[k]) && clean[floor_div(y, codeword_length) + 32];
    return decoded || ((modulo(y, codeword_length) == 0) && (y + INTERLEAVE_BYTES + 1 + RS_LATENCY >= first_framed[k]));
  endfunction

  // CHECKS
  int   errors;
  int   failures      [5];               // pins, decisions against pins, streams, references, other
  int   pins_checked  [2:PASSES];
  int   loop_checked  [2:PASSES];
  int   refs_checked  [2:PASSES];
  int   bytes_checked [1:PASSES];
  int   decoded_seen  [1:PASSES];
  logic pin_history   [2:PASSES][0:HISTORY-1];
  logic pin_known     [2:PASSES][0:HISTORY-1];

  task automatic report(input int check, input string text);
    failures[check]++;
    errors++;
    if (errors < 16) $display("%0t: %s", $time, text);
  endtask

  task automatic check_step(input int n);
    int   channel_byte;
    int   x;
    int   y;
    int   index;
    int   late;
    logic expected;
    logic sent;

    for (int k = 2; k <= PASSES; k++) begin
      // pin for pass k input step n belongs to channel step n - (k - 1) D
      late         = (k - 1) * DELAY_STEPS;
      channel_byte = floor_div(n - late, 8);
      expected     = expect_pin(k - 1, channel_byte);
      sent         = channel_bit(n - late);
      pin_history[k][n % HISTORY] = pin_bit[k];
      pin_known[k][n % HISTORY]   = pin_valid[k];
      if (pin_valid[k] !== expected) begin
        report(0, $sformatf("pass %0d step %0d: pin_valid %b, expected %b (channel byte %0d)", k, n,
                            pin_valid[k], expected, channel_byte));
      end else if (pin_valid[k] && pin_bit[k] !== sent) begin
        report(0, $sformatf("pass %0d step %0d: pin_bit %b, sent %b", k, n, pin_bit[k], sent));
      end else if (pin_valid[k]) begin
        pins_checked[k]++;
      end

      // decisions of pass k against the pins of the same input step
      if (n >= late + VITERBI_LATENCY + 8 * CHECK_FROM && pin_known[k][(n - VITERBI_LATENCY) % HISTORY]) begin
        if (dec_bit[k] !== pin_history[k][(n - VITERBI_LATENCY) % HISTORY]) begin
          report(1, $sformatf("pass %0d step %0d: decision %b, pin of its input %b", k, n, dec_bit[k],
                              pin_history[k][(n - VITERBI_LATENCY) % HISTORY]));
        end else begin
          loop_checked[k]++;
        end
      end

      // erasure reference against the decision of the same channel byte
      if (out_byte_step[k] === 1'b1 && n >= late + VITERBI_LATENCY + ASSEMBLY_LATENCY + 8 * CHECK_FROM) begin
        if (ref_valid[k] !== 1'b1) begin
          report(3, $sformatf("pass %0d step %0d: ref_valid low", k, n));
        end else if (!ref_pinned[k]) begin
          if (ref_byte[k] !== decisions[k] || erasure[k] !== 1'b0) begin
            report(3, $sformatf("pass %0d step %0d: reference %h, decision %h", k, n, ref_byte[k], decisions[k]));
          end else begin
            refs_checked[k]++;
          end
        end
      end
    end

    // output streams
    for (int k = 1; k <= PASSES; k++) begin
      if (out_byte_step[k] !== 1'b1 || n < CAND_STEP + 400) continue;
      x = floor_div(n - VITERBI_LATENCY - ASSEMBLY_LATENCY - (k - 1) * DELAY_STEPS, 8);
      y = x - (INTERLEAVE_BYTES + 1 + RS_LATENCY);
      if (out_framed[k] !== (first_framed[k] >= 0 && x >= first_framed[k])) begin
        report(2, $sformatf("pass %0d step %0d: out_framed %b", k, n, out_framed[k]));
      end
      if (out_framed[k] === 1'b1) begin
        index = modulo(y, codeword_length);
        if (out_index[k] !== 8'(index) || out_group[k] !== 3'(floor_div(modulo(y, frame_length), codeword_length)) ||
            out_branch[k] !== 4'(modulo(y, INTERLEAVE_DEPTH))) begin
          report(2, $sformatf("pass %0d step %0d: labels %0d/%0d/%0d for y %0d", k, n, out_index[k], out_group[k],
                              out_branch[k], y));
        end
        if (index == 0) begin
          if (out_decoded[k] !== (y >= first_framed[k])) begin
            report(2, $sformatf("pass %0d step %0d: out_decoded %b for codeword at y %0d", k, n, out_decoded[k], y));
          end
          if (out_decoded[k] && out_accepted[k] !== clean[floor_div(y, codeword_length) + 32]) begin
            report(2, $sformatf("pass %0d step %0d: out_accepted %b for codeword at y %0d", k, n, out_accepted[k], y));
          end
          if (out_decoded[k]) decoded_seen[k]++;
        end
      end
      if (channel_position(y) >= CHECK_FROM) begin
        if (out_byte[k] !== stream[y + Y_OFFSET]) begin
          report(2, $sformatf("pass %0d step %0d: byte %h, sent %h at y %0d", k, n, out_byte[k], stream[y + Y_OFFSET], y));
        end else begin
          bytes_checked[k]++;
        end
      end
    end
  endtask

  // STIMULUS
  task automatic run();
    logic [5:0] state;                      // u(t-1) in bit 5 .. u(t-6) in bit 0
    logic       u;
    int         label_bit;
    int         misalign;
    state = '0;
    for (int n = 0; n < STEPS; n++) begin
      repeat ($urandom_range(2)) @(negedge clk);
      @(negedge clk);

      // code bits of channel step n
      u         = channel_bit(n);
      soft_x[1] = (u ^ state[5] ^ state[4] ^ state[3] ^ state[0]) ? 3'd7 : 3'd0;
      soft_y[1] = (u ^ state[4] ^ state[3] ^ state[1] ^ state[0]) ? 3'd7 : 3'd0;
      state     = {u, state[5:1]};

      // framing of the pass-1 decision taken with step n, three bits off before the candidate
      misalign  = (n < CAND_STEP) ? 3 : 0;
      label_bit = n - VITERBI_LATENCY + misalign;
      fr_bit    = 3'(modulo(label_bit, 8));
      fr_byte   = 11'(modulo(floor_div(label_bit, 8), frame_length));
      fr_locked = (n >= LOCK_STEP);
      if (fr_locked && lock_seen < 0) lock_seen = n;
      for (int k = 1; k <= PASSES; k++) begin
        if (fr_bit == 3'd0 && first_framed[k] < 0 && fr_locked && n - lock_seen >= (k - 1) * DELAY_STEPS) begin
          first_framed[k] = floor_div(label_bit - (k - 1) * DELAY_STEPS, 8);
        end
      end
      step = 1'b1;
      #1;
      check_step(n);
      @(negedge clk);
      step = 1'b0;
      // The fill flag of a later delay line rises D steps after the restart, ahead of its data, so
      // its path counts against unfilled input until then. Only the first path feeds the counter.
      for (int k = 1; k < PASSES; k++) begin
        if (bit_errors[k] !== 2'd0 && n >= k * DELAY_STEPS) begin
          report(4, $sformatf("path %0d step %0d: %0d bit errors on a clean channel", k, n, bit_errors[k]));
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("extra_delay=%d", extra_delay)) extra_delay = 0;
    if (!$value$plusargs("std=%d", std)) std = 1'b0;
    dss_sync  = 8'h1D;
    errors    = 0;
    failures  = '{0, 0, 0, 0, 0};
    for (int k = 1; k <= PASSES; k++) begin
      bytes_checked[k] = 0;
      decoded_seen[k]  = 0;
      first_framed[k]  = -1;
      if (k > 1) begin
        pins_checked[k] = 0;
        loop_checked[k] = 0;
        refs_checked[k] = 0;
      end
    end
    lock_seen = -1;
    rst_n     = 1'b0;
    restart   = 1'b0;
    step      = 1'b0;
    soft_x[1] = '0;
    soft_y[1] = '0;
    fr_locked = 1'b0;
    fr_byte   = '0;
    fr_bit    = '0;
    build_stream();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    run();

    for (int k = 1; k <= PASSES; k++) begin
      if (bytes_checked[k] < 2000 || decoded_seen[k] < 5 ||
          (k > 1 && (pins_checked[k] < 20000 || loop_checked[k] < 10000 || refs_checked[k] < 1000))) begin
        report(4, $sformatf("pass %0d: too little checked", k));
      end
    end
    for (int k = 1; k <= PASSES; k++) begin
      if (k == 1) begin
        $display("pass 1: %0d bytes, %0d decoded codewords", bytes_checked[k], decoded_seen[k]);
      end else begin
        $display("pass %0d: %0d pins, %0d decisions against pins, %0d references, %0d bytes, %0d decoded codewords",
                 k, pins_checked[k], loop_checked[k], refs_checked[k], bytes_checked[k], decoded_seen[k]);
      end
    end
    if (errors == 0) begin
      $display("PASS fec_pass_tb");
    end else begin
      $error("FAIL fec_pass_tb: %0d errors (pins %0d, decisions against pins %0d, streams %0d, references %0d, other %0d)",
             errors, failures[0], failures[1], failures[2], failures[3], failures[4]);
    end
    $finish;
  end

endmodule
