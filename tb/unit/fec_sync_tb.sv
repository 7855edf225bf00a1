`timescale 1ns/1ps
module fec_sync_tb;

  localparam int NUM_PASSES = 3;
  localparam int DELAY      = fec_pkg::DELAY_STEPS;
  localparam int LATENCY    = fec_pkg::VITERBI_LATENCY;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n;

  always #3.846 clk = ~clk;

  // DEVICE UNDER TEST
  logic        config_valid;
  logic        config_restart;
  logic        std_dss;
  logic [5:0]  rate_mask;
  logic [7:0]  dss_sync;
  logic        fixed_enable;
  logic [2:0]  fixed_rate;
  logic [2:0]  fixed_phase;
  logic [2:0]  fixed_mapping;
  logic [3:0]  lock_count;
  logic [3:0]  loss_count;
  logic [7:0]  hunt_dwell;
  logic [15:0] node_threshold;
  logic        sym_valid;
  logic        sym_ready;
  logic [2:0]  sym_i;
  logic [2:0]  sym_q;
  logic        step;
  logic [2:0]  soft_x;
  logic [2:0]  soft_y;
  logic [NUM_PASSES-1:0] erase_x;
  logic [NUM_PASSES-1:0] erase_y;
  logic        pipe_restart;
  logic        dec_bit;
  logic        dec_valid;
  logic [9:0]  metric0;
  logic        fr_locked;
  logic [10:0] fr_byte;
  logic [2:0]  fr_bit;
  logic        locked;
  logic [2:0]  hyp_rate;
  logic [2:0]  hyp_phase;
  logic [2:0]  hyp_mapping;
  logic [2:0]  superframe_phase;

  fec_sync #(.NUM_PASSES(NUM_PASSES)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .config_valid     (config_valid),
    .config_restart   (config_restart),
    .std              (std_dss),
    .rate_mask        (rate_mask),
    .dss_sync         (dss_sync),
    .fixed_enable     (fixed_enable),
    .fixed_rate       (fixed_rate),
    .fixed_phase      (fixed_phase),
    .fixed_mapping    (fixed_mapping),
    .lock_count       (lock_count),
    .loss_count       (loss_count),
    .hunt_dwell       (hunt_dwell),
    .node_threshold   (node_threshold),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .step             (step),
    .soft_x           (soft_x),
    .soft_y           (soft_y),
    .erase_x          (erase_x),
    .erase_y          (erase_y),
    .pipe_restart     (pipe_restart),
    .dec_bit          (dec_bit),
    .dec_valid        (dec_valid),
    .metric0          (metric0),
    .codeword_valid   (1'b0),
    .codeword_accepted(1'b0),
    .fr_locked        (fr_locked),
    .fr_byte          (fr_byte),
    .fr_bit           (fr_bit),
    .locked           (locked),
    .hyp_rate         (hyp_rate),
    .hyp_phase        (hyp_phase),
    .hyp_mapping      (hyp_mapping),
    .superframe_phase (superframe_phase)
  );

  // RESULTS
  int    errors;
  int    test_errors;
  int    tests_passed;
  int    tests_failed;
  string wrong;

  function automatic void fail(input string message);
    test_errors++;
    errors++;
    if (test_errors <= 8)
      $display("%0t ERROR %s", $time, message);
  endfunction

  // PUNCTURE TABLES
  // Sent order of each period, as in the puncture table of the specification
  function automatic string sent_order(input int code);
    case (code)
      0:       return "X1Y1";
      1:       return "X1Y1Y2";
      2:       return "X1Y1Y2X3";
      3:       return "X1Y1Y2X3Y4X5";
      4:       return "X1Y1Y2Y3Y4X5Y6X7";
      default: return "X1Y1Y2Y3X4Y5X6";
    endcase
  endfunction

  function automatic int period_bits(input int code);
    string order = sent_order(code);
    return order.len() / 2;
  endfunction

  function automatic int period_steps(input int code);
    string order = sent_order(code);
    return int'(order[order.len() - 1]) - 48;
  endfunction

  function automatic int sent_info(input int code, input int index);
    string order = sent_order(code);
    return int'(order[2 * index + 1]) - 49;
  endfunction

  function automatic bit sent_is_y(input int code, input int index);
    string order = sent_order(code);
    return order[2 * index] == 8'h59;
  endfunction

  function automatic bit is_sent(input int code, input int info, input bit y_bit);
    for (int index = 0; index < period_bits(code); index++)
      if (sent_info(code, index) == info && sent_is_y(code, index) == y_bit)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic longint modulo(input longint value, input longint base);
    longint result = value % base;
    return (result < 0) ? result + base : result;
  endfunction

  // TRANSMITTER
  int     tx_rate;
  int     tx_mapping;
  bit     tx_dss;
  bit [7:0] tx_sync;
  int     tx_offset;
  int     tx_seed;
  longint tx_start_bit;
  longint symbol_index;
  int     offer_percent;

  function automatic bit [31:0] mix(input longint value, input int salt);
    bit [63:0] hash;
    hash = 64'(value) * 64'h9E3779B97F4A7C15 + 64'(salt) * 64'hD1B54A32D192ED03;
    hash = hash ^ (hash >> 29);
    hash = hash * 64'hBF58476D1CE4E5B9;
    hash = hash ^ (hash >> 32);
    return hash[31:0];
  endfunction

  function automatic int superframe_bytes();
    return tx_dss ? 876 : 1632;
  endfunction

  function automatic bit [7:0] channel_byte(input longint index);
    longint position = modulo(index + longint'(tx_offset), longint'(superframe_bytes()));
    if (!tx_dss && position % 204 == 0)
      return (position == 0) ? 8'hB8 : 8'h47;
    if (tx_dss && (position == 0 || position == 554 || position == 232 || position == 786 ||
                   position == 464 || position == 142))
      return tx_sync;
    return mix(index, tx_seed)[7:0];
  endfunction

  function automatic bit info_bit(input longint info);
    bit [7:0] value = channel_byte(info >>> 3);
    return value[7 - int'(modulo(info, 8))];
  endfunction

  function automatic bit code_bit(input longint info, input bit y_bit);
    if (!y_bit)
      return info_bit(info) ^ info_bit(info - 1) ^ info_bit(info - 2) ^ info_bit(info - 3) ^ info_bit(info - 6);
    return info_bit(info) ^ info_bit(info - 2) ^ info_bit(info - 3) ^ info_bit(info - 5) ^ info_bit(info - 6);
  endfunction

  function automatic bit [2:0] code_soft(input longint info, input bit y_bit);
    bit [1:0] spread = mix(2 * info + longint'(y_bit), tx_seed + 7)[1:0];
    return code_bit(info, y_bit) ? 3'd4 + 3'(spread) : 3'd3 - 3'(spread);
  endfunction

  function automatic longint sent_bit_info(input longint sent);
    return longint'(period_steps(tx_rate)) * (sent / longint'(period_bits(tx_rate))) +
           longint'(sent_info(tx_rate, int'(sent % longint'(period_bits(tx_rate)))));
  endfunction

  function automatic bit sent_bit_is_y(input longint sent);
    return sent_is_y(tx_rate, int'(sent % longint'(period_bits(tx_rate))));
  endfunction

  function automatic bit [2:0] sent_soft(input longint sent);
    return code_soft(sent_bit_info(sent), sent_bit_is_y(sent));
  endfunction

  // The channel applies the inverse of the mapping, so decoding with the same mapping restores (a, b).
  task automatic channel(input bit [2:0] a, input bit [2:0] b, output bit [2:0] i, output bit [2:0] q);
    bit [2:0] rotated_i;
    bit [2:0] rotated_q;
    case (tx_mapping % 4)
      0: begin
        rotated_i = a;
        rotated_q = b;
      end
      1: begin
        rotated_i = ~b;
        rotated_q = a;
      end
      2: begin
        rotated_i = ~a;
        rotated_q = ~b;
      end
      default: begin
        rotated_i = b;
        rotated_q = ~a;
      end
    endcase
    if (tx_mapping >= 4) begin
      i = rotated_q;
      q = rotated_i;
    end else begin
      i = rotated_i;
      q = rotated_q;
    end
  endtask

  // STAND-IN FOR PASS 1
  bit     config_pending;
  bit     first_pending;
  longint config_symbol;
  longint first_symbol;
  longint steps_since;
  bit     channel_broken;
  bit     check_depuncture;
  bit     check_right_steps;
  longint depuncture_checks;
  longint framing_checks;
  longint locked_wrong_checks;
  bit     check_offset_wrong;

  function automatic longint config_bit();
    return tx_start_bit + 2 * config_symbol;
  endfunction

  function automatic bit rate_phase_right();
    return int'(hyp_rate) == tx_rate && longint'(hyp_phase) == modulo(config_bit(), longint'(period_bits(tx_rate)));
  endfunction

  function automatic bit hypothesis_right();
    return rate_phase_right() && (int'(hyp_mapping) == tx_mapping || int'(hyp_mapping) == (tx_mapping ^ 2));
  endfunction

  // Info bit of the first step after the restart: a leading Y whose X was sent is skipped.
  function automatic longint first_info();
    longint sent = tx_start_bit + 2 * first_symbol;
    longint info = sent_bit_info(sent);
    if (sent_bit_is_y(sent) && is_sent(tx_rate, int'(modulo(info, longint'(period_steps(tx_rate)))), 1'b0))
      info++;
    return info;
  endfunction

  task automatic check_step(input longint info, input bit negated);
    int  position;
    bit  expect_x;
    bit  expect_y;
    for (int pass = 0; pass < NUM_PASSES; pass++) begin
      position = int'(modulo(info - longint'(pass) * longint'(DELAY), longint'(period_steps(tx_rate))));
      expect_x = is_sent(tx_rate, position, 1'b0);
      expect_y = is_sent(tx_rate, position, 1'b1);
      if (erase_x[pass] != !expect_x || erase_y[pass] != !expect_y)
        fail($sformatf("erase flags of pass %0d at info bit %0d: got %b%b", pass + 1, info, erase_x[pass], erase_y[pass]));
      if (pass == 0) begin
        if (soft_x != (expect_x ? code_soft(info, 1'b0) ^ {3{negated}} : 3'd0))
          fail($sformatf("soft_x at info bit %0d: got %0d", info, soft_x));
        if (soft_y != (expect_y ? code_soft(info, 1'b1) ^ {3{negated}} : 3'd0))
          fail($sformatf("soft_y at info bit %0d: got %0d", info, soft_y));
      end
    end
    depuncture_checks++;
  endtask

  // RECEIVED BITS OF THE HYPOTHESIS
  // Bits since the configuration that the steps of the current hypothesis took, as the puncture
  // pattern of its own rate gives them. A new hypothesis starts at the first symbol that no step of
  // the old one touched.
  bit     hyp_pending;
  int     hyp_info;
  longint hyp_bits;
  longint decided_bits;
  bit     decided;

  task automatic hypothesis_start();
    int code = int'(hyp_rate);
    int slot;
    hyp_bits = 2 * (first_symbol - config_symbol);
    slot     = int'(modulo(longint'(hyp_phase) + hyp_bits, longint'(period_bits(code))));
    hyp_info = sent_info(code, slot);
    if (sent_is_y(code, slot) && is_sent(code, hyp_info, 1'b0)) begin
      hyp_bits++;
      hyp_info = (hyp_info + 1) % period_steps(code);
    end
  endtask

  task automatic hypothesis_step();
    int code = int'(hyp_rate);
    hyp_bits = hyp_bits + longint'(is_sent(code, hyp_info, 1'b0)) + longint'(is_sent(code, hyp_info, 1'b1));
    hyp_info = (hyp_info + 1) % period_steps(code);
  endtask

  // NODE TEST REFERENCE
  // The stand-in metric of state 0 grows by the hard-decision cost of each step plus an excess of
  // its own, and reaches the node test two steps late, as pass 1's does.
  localparam int NODE_WAIT = fec_pkg::NODE_WAIT;
  localparam int NODE_LAG  = fec_pkg::NODE_LAG;

  bit [9:0] metric_history [3];
  int       excess_history [3];
  longint   node_excess;
  bit       node_done;
  bit       expect_reject;
  bit       expect_pass;
  bit       check_node;
  longint   node_checks;
  longint   node_rejects;
  longint   node_passes;
  string    node_wrong_text;

  function automatic int node_window(input int code);
    case (code)
      1:       return fec_pkg::NODE_WINDOW_R23;
      2:       return fec_pkg::NODE_WINDOW_R34;
      3:       return fec_pkg::NODE_WINDOW_R56;
      4:       return fec_pkg::NODE_WINDOW_R78;
      5:       return fec_pkg::NODE_WINDOW_R67;
      default: return fec_pkg::NODE_WINDOW_R12;
    endcase
  endfunction

  function automatic longint node_limit(input int code);
    int scale;
    case (code)
      1:       scale = fec_pkg::NODE_SCALE_R23;
      2:       scale = fec_pkg::NODE_SCALE_R34;
      3:       scale = fec_pkg::NODE_SCALE_R56;
      4:       scale = fec_pkg::NODE_SCALE_R78;
      5:       scale = fec_pkg::NODE_SCALE_R67;
      default: scale = fec_pkg::NODE_SCALE_R12;
    endcase
    return (longint'(scale) * (longint'(node_threshold) - 512)) >>> 2;
  endfunction

  function automatic int hard_cost(input bit [2:0] value, input bit erased);
    if (erased)
      return 0;
    return (value < 3'd4) ? int'(value) : 7 - int'(value);
  endfunction

  // Right hypotheses take an excess of a quarter of the limit over the window, wrong ones 1.5 a step.
  function automatic int stand_in_excess(input int code);
    longint limit = node_limit(code);
    if (!hypothesis_right())
      return 1 + int'($urandom % 2);
    if (limit <= 0)
      return 0;
    return (longint'($urandom % 100000) * longint'(node_window(code)) * 4 < limit * 100000) ? 1 : 0;
  endfunction

  // Excess, reject and pass of the unit against the reference after the strobe before
  task automatic check_node_state();
    if (!check_node)
      return;
    if (longint'(dut.u_node.excess) != node_excess)
      fail($sformatf("node excess %0d after step %0d, the reference %0d", dut.u_node.excess, steps_since - 1, node_excess));
    if (dut.u_node.reject != expect_reject)
      fail($sformatf("node reject %0b after step %0d, the reference %0b (excess %0d, limit %0d)", dut.u_node.reject,
                     steps_since - 1, expect_reject, node_excess, node_limit(int'(hyp_rate))));
    if (dut.u_node.pass != expect_pass)
      fail($sformatf("node pass %0b after step %0d, the reference %0b", dut.u_node.pass, steps_since - 1, expect_pass));
    node_checks++;
  endtask

  always @(negedge clk) begin
    bit [2:0] channel_i;
    bit [2:0] channel_q;
    bit       offer;
    longint   info;
    longint   decision;
    bit       negated;
    int       frame;
    int       extra;
    int       code;

    // Node state after the strobe of the cycle before
    check_node_state();
    expect_reject = 1'b0;

    // A request leaves with the strobe of the old hypothesis's last step, one cycle before.
    if (dut.node_reject || dut.polarity_request || dut.loss_request || dut.dwell_request) begin
      decided      = 1'b1;
      decided_bits = hyp_bits;
    end

    // Restart bookkeeping
    if (pipe_restart) begin
      if (dut.restart_kind == 2'd0 || !decided) begin
        first_pending = 1'b1;
      end else begin
        first_pending = 1'b0;
        first_symbol  = config_symbol + (decided_bits + 1) / 2;
      end
      decided       = 1'b0;
      hyp_pending   = 1'b1;
      steps_since   = 0;
      node_excess   = 0;
      node_done     = 1'b0;
      expect_pass   = 1'b0;
      check_node    = 1'b0;
      for (int index = 0; index < 3; index++) begin
        metric_history[index] = 10'd0;
        excess_history[index] = 0;
      end
    end

    // Symbol source
    offer = ($urandom % 100) < offer_percent;
    sym_valid = offer;
    if (offer) begin
      channel(sent_soft(tx_start_bit + 2 * symbol_index), sent_soft(tx_start_bit + 2 * symbol_index + 1), channel_i, channel_q);
      sym_i = channel_i;
      sym_q = channel_q;
      if (sym_ready) begin
        if (first_pending && config_pending)
          config_symbol = symbol_index;
        if (first_pending)
          first_symbol = symbol_index;
        first_pending  = 1'b0;
        config_pending = 1'b0;
        symbol_index++;
      end
    end else begin
      sym_i = 3'($urandom);
      sym_q = 3'($urandom);
    end

    // Pass 1 output and checks
    dec_valid = 1'b0;
    dec_bit   = 1'($urandom);
    metric0   = metric_history[1];
    if (step) begin
      code = int'(hyp_rate);
      if (hyp_pending)
        hypothesis_start();
      hyp_pending = 1'b0;
      hypothesis_step();
      info    = first_info() + steps_since;
      negated = int'(hyp_mapping) != tx_mapping;
      if (check_depuncture || (check_right_steps && hypothesis_right()))
        check_step(info, negated);
      dec_valid = steps_since >= longint'(LATENCY);
      if (dec_valid && hypothesis_right() && !channel_broken)
        dec_bit = info_bit(info - longint'(LATENCY)) ^ negated;

      // State-0 metric of this step, and the node test on the step two before
      extra = stand_in_excess(code);
      check_node = !dut.node_skip && !node_done;
      if (check_node && steps_since >= longint'(NODE_WAIT + NODE_LAG)) begin
        node_excess = node_excess + longint'(excess_history[(wrong == "node_lag") ? 0 : 1]);
        if (node_excess > node_limit(code)) begin
          expect_reject = 1'b1;
          node_done     = 1'b1;
          node_rejects++;
        end else if (steps_since == longint'(NODE_WAIT + node_window(code) + NODE_LAG - 1)) begin
          expect_pass = 1'b1;
          node_done   = 1'b1;
          node_passes++;
        end
      end
      metric_history[2] = metric_history[1];
      metric_history[1] = metric_history[0];
      metric_history[0] = metric_history[0] + 10'(hard_cost(soft_x, erase_x[0]) + hard_cost(soft_y, erase_y[0]) + extra);
      excess_history[2] = excess_history[1];
      excess_history[1] = excess_history[0];
      excess_history[0] = extra;

      if (fr_locked) begin
        if (!hypothesis_right() || negated) begin
          locked_wrong_checks++;
          fail($sformatf("locked on rate %0d phase %0d mapping %0d", hyp_rate, hyp_phase, hyp_mapping));
        end else begin
          decision = info - longint'(LATENCY);
          frame    = int'(modulo((decision >>> 3) + (check_offset_wrong ? longint'(0) : longint'(tx_offset)), longint'(superframe_bytes())));
          if (int'(fr_byte) != frame || longint'(fr_bit) != modulo(decision, 8))
            fail($sformatf("framing: got byte %0d bit %0d, expected byte %0d bit %0d", fr_byte, fr_bit, frame, modulo(decision, 8)));
          framing_checks++;
        end
      end
      steps_since++;
    end
  end

  // SEARCH ORDER
  // Every new hypothesis against the order of the specification: rates by the standard's order
  // and the rate mask, then phases from 0, then mappings 0, 1, 4 and 5.
  bit       order_compare;
  bit       order_fixed;
  bit [1:0] order_kind;
  int       order_previous [3];
  longint   order_checks;

  function automatic int rate_rank(input int code);
    if (std_dss)
      return (code == 5) ? 0 : ((code == 0) ? 1 : ((code == 1) ? 2 : -1));
    return (code <= 4) ? code : -1;
  endfunction

  function automatic int first_rate();
    for (int rank = 0; rank < 6; rank++)
      for (int code = 0; code < 6; code++)
        if (rate_mask[code] && rate_rank(code) == rank)
          return code;
    return std_dss ? 5 : 0;
  endfunction

  function automatic int following_rate(input int current);
    for (int rank = rate_rank(current) + 1; rank < 6; rank++)
      for (int code = 0; code < 6; code++)
        if (rate_mask[code] && rate_rank(code) == rank)
          return code;
    return first_rate();
  endfunction

  always @(negedge clk) begin
    int expected [3];
    if (order_compare && rst_n) begin
      expected = order_previous;
      if (order_kind == 2'd0) begin
        if (order_fixed) begin
          expected[0] = (fixed_rate > 3'd5) ? 0 : int'(fixed_rate);
          expected[1] = (int'(fixed_phase) >= period_bits(expected[0])) ? 0 : int'(fixed_phase);
          expected[2] = int'(fixed_mapping);
        end else begin
          expected = '{first_rate(), 0, 0};
        end
      end else if (order_kind == 2'd2) begin
        expected[2] = order_previous[2] ^ 2;
      end else if (!order_fixed) begin
        if (order_previous[2] % 2 == 0) begin
          expected[2] = (order_previous[2] & 4) | 1;
        end else if (order_previous[2] < 4) begin
          expected[2] = 4;
        end else if (order_previous[1] + 1 < period_bits(order_previous[0])) begin
          expected = '{order_previous[0], order_previous[1] + 1, 0};
        end else begin
          expected = '{following_rate(order_previous[0]), 0, 0};
        end
      end
      if (int'(hyp_rate) != expected[0] || int'(hyp_phase) != expected[1] || int'(hyp_mapping) != expected[2])
        fail($sformatf("after rate %0d phase %0d mapping %0d (restart kind %0d) came rate %0d phase %0d mapping %0d, expected %0d %0d %0d",
                       order_previous[0], order_previous[1], order_previous[2], order_kind, hyp_rate, hyp_phase, hyp_mapping,
                       expected[0], expected[1], expected[2]));
      order_checks++;
    end
    order_compare = pipe_restart;
    if (pipe_restart) begin
      order_kind     = dut.restart_kind;
      order_fixed    = fixed_enable;
      order_previous = '{int'(hyp_rate), int'(hyp_phase), int'(hyp_mapping)};
    end
  end

  // PROCEDURES
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_stream(input int rate, input int mapping, input longint start_bit);
    tx_rate      = rate;
    tx_mapping   = mapping;
    tx_start_bit = start_bit;
    symbol_index = 0;
  endtask

  // A test that needs a known phase holds the stream first, so the first symbol after the restart is symbol 0.
  task automatic configure(input bit dss, input bit fixed, input int rate, input int phase, input int mapping);
    std_dss       = dss;
    fixed_enable  = fixed;
    fixed_rate    = 3'(rate);
    fixed_phase   = 3'(phase);
    fixed_mapping = 3'(mapping);
    config_restart = 1'b1;
    config_pending = 1'b1;
    @(negedge clk);
    config_restart = 1'b0;
  endtask

  task automatic reset_device();
    int hold = offer_percent;
    offer_percent  = 0;
    rst_n          = 1'b0;
    config_valid   = 1'b0;
    config_restart = 1'b0;
    channel_broken = 1'b0;
    check_depuncture = 1'b0;
    check_right_steps = 1'b1;
    check_offset_wrong = 1'b0;
    std_dss        = 1'b0;
    rate_mask      = 6'h3F;
    dss_sync       = 8'h1D;
    fixed_enable   = 1'b0;
    fixed_rate     = 3'd0;
    fixed_phase    = 3'd0;
    fixed_mapping  = 3'd0;
    lock_count     = 4'd2;
    loss_count     = 4'd3;
    hunt_dwell     = 8'd64;
    node_threshold = 16'd600;
    config_pending = 1'b0;
    wait_cycles(5);
    if (sym_ready)
      fail("sym_ready high in reset");
    rst_n = 1'b1;
    wait_cycles(4);
    if (sym_ready)
      fail("sym_ready high before the configuration");
    config_valid = 1'b1;
    offer_percent = hold;
  endtask

  task automatic begin_test(input string name);
    test_errors         = 0;
    depuncture_checks   = 0;
    framing_checks      = 0;
    locked_wrong_checks = 0;
    node_checks         = 0;
    node_rejects        = 0;
    node_passes         = 0;
    order_checks        = 0;
    if (wrong == name)
      $display("%0t TEST %s with a wrong input", $time, name);
    else
      $display("%0t TEST %s", $time, name);
  endtask

  task automatic end_test(input string name);
    if (node_checks != 0 || order_checks != 0)
      $display("  node test: %0d checks, %0d rejects, %0d passes; %0d hypothesis changes checked", node_checks,
               node_rejects, node_passes, order_checks);
    if (test_errors == 0) begin
      tests_passed++;
      $display("%0t PASS %s", $time, name);
    end else begin
      tests_failed++;
      $display("%0t FAIL %s (%0d errors)", $time, name, test_errors);
    end
  endtask

  task automatic wait_lock(input int limit, output bit seen);
    seen = 1'b0;
    for (int cycle = 0; cycle < limit && !seen; cycle++) begin
      @(negedge clk);
      seen = fr_locked;
    end
  endtask

  task automatic wait_steps(input longint count);
    longint seen = 0;
    while (seen < count) begin
      @(negedge clk);
      if (step)
        seen++;
    end
  endtask

  // Waits for the first step of a scoring superframe, which starts where lock was declared.
  task automatic wait_window(input int start_byte);
    do
      @(negedge clk);
    while (!(step && int'(fr_byte) == start_byte && fr_bit == 3'd0));
  endtask

  // TESTS
  task automatic test_depuncture();
    begin_test("depuncture");
    for (int rate = 0; rate < 6; rate++) begin
      for (int phase = 0; phase < period_bits(rate); phase++) begin
        int mapping = (rate * 3 + phase) % 8;
        int given = (wrong == "depuncture") ? (phase + 1) % period_bits(rate) : phase;
        longint first_check;
        longint periods = longint'($urandom_range(54, 5));
        offer_percent = 0;
        wait_cycles(4);
        start_stream(rate, mapping, longint'(period_bits(rate)) * periods + longint'(phase));
        configure(rate == 5, 1'b1, rate, given, mapping);
        check_depuncture = 1'b1;
        offer_percent = 70;
        first_check = depuncture_checks;
        for (int cycle = 0; cycle < 2000 && depuncture_checks - first_check < 160; cycle++)
          @(negedge clk);
        check_depuncture = 1'b0;
        if (depuncture_checks - first_check < 160)
          fail($sformatf("rate %0d phase %0d: only %0d steps", rate, phase, depuncture_checks - first_check));
      end
    end
    $display("  %0d steps checked", depuncture_checks);
    end_test("depuncture");
  endtask

  task automatic test_search();
    bit seen;
    begin_test("search");
    reset_device();
    tx_dss    = 1'b0;
    tx_offset = 300;
    start_stream(2, 5, 3);
    offer_percent = 90;
    if (wrong == "search")
      rate_mask = 6'b111011;
    configure(1'b0, 1'b0, 0, 0, 0);
    wait_lock(400000, seen);
    if (!seen)
      fail("no lock");
    else if (hyp_rate != 3'd2 || hyp_mapping != 3'd5 || !rate_phase_right())
      fail($sformatf("locked on rate %0d phase %0d mapping %0d", hyp_rate, hyp_phase, hyp_mapping));
    else begin
      wait_steps(2 * 8 * 1632);
      if (!fr_locked)
        fail("lock dropped");
      $display("  locked at rate %0d phase %0d mapping %0d, superframe phase %0d, %0d framing checks",
               hyp_rate, hyp_phase, hyp_mapping, superframe_phase, framing_checks);
      $display("  sent bit %0d came first after the configuration, %0d steps checked under right hypotheses",
               config_bit(), depuncture_checks);
    end
    end_test("search");
  endtask

  task automatic test_inverted();
    bit       seen;
    bit       negate_seen;
    bit       compare;
    bit [8:0] previous;
    begin_test("inverted");
    reset_device();
    tx_dss    = 1'b0;
    tx_offset = 1000;
    start_stream(0, (wrong == "inverted") ? 0 : 2, 1);
    offer_percent = 90;
    configure(1'b0, 1'b0, 0, 0, 0);
    negate_seen = 1'b0;
    compare = 1'b0;
    previous = 9'd0;
    seen = 1'b0;
    for (int cycle = 0; cycle < 400000 && !seen; cycle++) begin
      @(negedge clk);
      if (compare && previous[8:6] == 3'd0 && previous[2:0] == 3'd0 &&
          {hyp_rate, hyp_phase, hyp_mapping} == {3'd0, previous[5:3], 3'd2} && rate_phase_right())
        negate_seen = 1'b1;
      compare = pipe_restart;
      if (pipe_restart)
        previous = {hyp_rate, hyp_phase, hyp_mapping};
      seen = fr_locked;
    end
    if (!seen)
      fail("no lock");
    else if (hyp_mapping != 3'd2 || !rate_phase_right())
      fail($sformatf("locked on rate %0d phase %0d mapping %0d, expected mapping 2", hyp_rate, hyp_phase, hyp_mapping));
    else if (!negate_seen)
      fail("lock without passing through mapping 0");
    else begin
      wait_steps(8 * 1632);
      $display("  locked at rate %0d phase %0d mapping %0d after mapping 0, %0d framing checks",
               hyp_rate, hyp_phase, hyp_mapping, framing_checks);
    end
    end_test("inverted");
  endtask

  task automatic test_dss_phase();
    bit seen;
    begin_test("dss_phase");
    reset_device();
    tx_dss    = 1'b1;
    tx_sync   = 8'h1D;
    tx_offset = 554;
    start_stream(5, 3, 5);
    offer_percent = 90;
    check_offset_wrong = wrong == "dss_phase";
    configure(1'b1, 1'b0, 0, 0, 0);
    wait_lock(400000, seen);
    if (!seen)
      fail("no lock");
    else if (hyp_rate != 3'd5 || hyp_mapping != 3'd3 || !rate_phase_right())
      fail($sformatf("locked on rate %0d phase %0d mapping %0d", hyp_rate, hyp_phase, hyp_mapping));
    else begin
      wait_steps(3 * 8 * 876);
      if (!fr_locked)
        fail("lock dropped");
      if (framing_checks < 3 * 8 * 876)
        fail($sformatf("only %0d framing checks", framing_checks));
      $display("  locked at rate %0d phase %0d mapping %0d, superframe phase %0d, %0d framing checks",
               hyp_rate, hyp_phase, hyp_mapping, superframe_phase, framing_checks);
      $display("  sent bit %0d came first after the configuration, %0d steps checked under right hypotheses",
               config_bit(), depuncture_checks);
    end
    end_test("dss_phase");
  endtask

  task automatic test_loss();
    bit     seen;
    int     window_start;
    longint locked_steps;
    longint expected;
    begin_test("loss");
    reset_device();
    tx_dss    = 1'b0;
    tx_offset = 77;
    offer_percent = 0;
    wait_cycles(4);
    start_stream(0, 0, 0);
    configure(1'b0, 1'b1, 0, 0, 0);
    offer_percent = 95;
    wait_lock(200000, seen);
    if (!seen) begin
      fail("no lock");
    end else begin
      while (!step)
        @(negedge clk);
      window_start = int'(fr_byte);
      if (fr_bit != 3'd0)
        fail("lock not declared at a byte boundary");

      // Two bad superframes then good ones: lock holds
      wait_window(window_start);
      channel_broken = 1'b1;
      wait_steps(2 * 8 * 1632 - 1);
      channel_broken = 1'b0;
      wait_steps(2 * 8 * 1632);
      if (!fr_locked)
        fail("lock dropped after two bad superframes");

      // Three bad superframes: lock drops at the end of the third
      if (wrong == "loss")
        loss_count = 4'd4;
      wait_window(window_start);
      channel_broken = 1'b1;
      locked_steps = 1;
      expected = 3 * 8 * 1632;
      while (fr_locked && locked_steps < 2 * expected) begin
        @(negedge clk);
        if (step && fr_locked)
          locked_steps++;
      end
      channel_broken = 1'b0;
      if (locked_steps != expected)
        fail($sformatf("lock held for %0d steps of bad superframes, expected %0d", locked_steps, expected));
      seen = 1'b0;
      for (int cycle = 0; cycle < 10 && !seen; cycle++) begin
        @(negedge clk);
        seen = pipe_restart;
      end
      if (!seen)
        fail("no restart after loss of lock");
      $display("  lock held %0d steps into the bad superframes", locked_steps);
    end
    end_test("loss");
  endtask

  task automatic test_ready();
    int low;
    int steps;
    begin_test("ready");
    reset_device();
    offer_percent = 0;
    wait_cycles(4);
    tx_dss = 1'b0;
    tx_offset = 0;
    start_stream(0, 0, 0);
    if (wrong == "ready")
      configure(1'b0, 1'b1, 1, 0, 0);
    else
      configure(1'b0, 1'b1, 0, 0, 0);
    offer_percent = 100;
    wait_cycles(8);
    low = 0;
    steps = 0;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk);
      if (!sym_ready)
        low++;
      if (step)
        steps++;
    end
    if (low != 0)
      fail($sformatf("sym_ready low in %0d of 4000 cycles", low));
    if (steps != 4000)
      fail($sformatf("%0d steps in 4000 cycles", steps));
    $display("  %0d steps and %0d cycles of sym_ready low in 4000 cycles", steps, low);
    end_test("ready");
  endtask

  // The node test passes with the strobe of step 321, and the dwell of two blocks ends with step 2369.
  localparam int DWELL_STEPS = NODE_WAIT + fec_pkg::NODE_WINDOW_R12 + NODE_LAG + 2 * 1024;

  task automatic test_dwell();
    int steps;
    bit seen;
    begin_test("dwell");
    reset_device();
    offer_percent = 0;
    wait_cycles(4);
    tx_dss    = 1'b0;
    tx_offset = 0;
    start_stream(0, 0, 0);
    hunt_dwell = (wrong == "dwell") ? 8'd3 : 8'd2;
    channel_broken = 1'b1;
    configure(1'b0, 1'b0, 0, 0, 0);
    offer_percent = 100;
    while (pipe_restart)
      @(negedge clk);

    // Right hypothesis, no sync bytes: the node test passes and the dwell runs out
    steps = 0;
    seen  = 1'b0;
    for (int cycle = 0; cycle < 20000 && !seen; cycle++) begin
      @(negedge clk);
      if (step)
        steps++;
      seen = pipe_restart;
    end
    channel_broken = 1'b0;
    if (!seen)
      fail("no restart after the dwell");
    else if (steps < DWELL_STEPS || steps > DWELL_STEPS + 1)
      fail($sformatf("restart after %0d steps, expected %0d and at most one taken after them", steps, DWELL_STEPS));
    $display("  restart %0d steps after the configuration", steps);
    end_test("dwell");
  endtask

  // SEQUENCE
  initial begin
    string selected;
    errors       = 0;
    tests_passed = 0;
    tests_failed = 0;
    offer_percent = 0;
    tx_seed      = 11;
    tx_sync      = 8'h1D;
    tx_dss       = 1'b0;
    tx_offset    = 0;
    symbol_index = 0;
    first_symbol = 0;
    config_symbol = 0;
    steps_since  = 0;
    hyp_pending  = 1'b1;
    order_compare = 1'b0;
    sym_valid    = 1'b0;
    sym_i        = 3'd0;
    sym_q        = 3'd0;
    dec_bit      = 1'b0;
    dec_valid    = 1'b0;
    metric0      = 10'd0;
    start_stream(0, 0, 0);
    if (!$value$plusargs("test=%s", selected))
      selected = "all";
    if (!$value$plusargs("wrong=%s", wrong))
      wrong = "";

    reset_device();
    if (selected == "all" || selected == "depuncture")
      test_depuncture();
    if (selected == "all" || selected == "ready")
      test_ready();
    if (selected == "all" || selected == "search")
      test_search();
    if (selected == "all" || selected == "inverted")
      test_inverted();
    if (selected == "all" || selected == "dss_phase")
      test_dss_phase();
    if (selected == "all" || selected == "loss")
      test_loss();
    if (selected == "all" || selected == "dwell")
      test_dwell();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0 || tests_passed == 0)
      $fatal(1, "fec_sync unit test failed");
    $finish;
  end

endmodule
