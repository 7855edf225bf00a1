// Unit testbench of the Reed-Solomon decoder against an encoder and channel model of its own.
module fec_rs_tb;

  import fec_pkg::*;

  localparam int MAX_CODEWORDS = 4096;
  localparam int MAX_STEPS     = 1 << 20;
  localparam int LATENCY       = RS_LATENCY;

  // CATEGORIES
  localparam int CLEAN          = 0;
  localparam int FEW_ERRORS     = 1;
  localparam int MANY_ERRORS    = 2;
  localparam int ERASURES       = 3;
  localparam int REPAIRED_FLAGS = 4;
  localparam int EXCESS_FLAGS   = 5;
  localparam int FIFTEEN_WRONG  = 6;
  localparam int TWELVE_FLAGGED = 7;
  localparam int PASS_THROUGH   = 8;
  localparam int BEYOND_LIMIT   = 9;
  localparam int CATEGORIES     = 10;

  logic       clk;
  logic       rst_n;
  logic       restart;
  logic       test_mode;
  logic       std;
  logic       byte_step;
  logic [7:0] in_byte;
  logic       in_erasure;
  logic       in_start;
  logic       in_decode;
  logic [7:0] out_byte;
  logic       out_start;
  logic       out_decoded;
  logic       out_accepted;
  logic       result_valid;
  logic       result_accepted;
  logic       result_changed;
  logic [4:0] result_bytes;

  fec_rs dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .test_mode       (test_mode),
    .std             (std),
    .byte_step       (byte_step),
    .in_byte         (in_byte),
    .in_erasure      (in_erasure),
    .in_start        (in_start),
    .in_decode       (in_decode),
    .out_byte        (out_byte),
    .out_start       (out_start),
    .out_decoded     (out_decoded),
    .out_accepted    (out_accepted),
    .result_valid    (result_valid),
    .result_accepted (result_accepted),
    .result_changed  (result_changed),
    .result_bytes    (result_bytes)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // GALOIS FIELD
  int exp_table [0:511];
  int log_table [0:255];
  int generator [0:16];

  function automatic int gf_mul(input int a, input int b);
    if (a == 0 || b == 0) begin
      return 0;
    end
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function automatic int alpha_power(input int exponent);
    return exp_table[((exponent % 255) + 255) % 255];
  endfunction

  task automatic build_field();
    int element;
    element = 1;
    for (int i = 0; i < 255; i++) begin
      exp_table[i]       = element;
      log_table[element] = i;
      element            = element << 1;
      if (element & 256) begin
        element = element ^ 'h11D;
      end
    end
    for (int i = 255; i < 512; i++) begin
      exp_table[i] = exp_table[i - 255];
    end

    // g(x) = (x - 1)(x - alpha) ... (x - alpha^15), lowest coefficient first
    for (int i = 0; i <= 16; i++) begin
      generator[i] = 0;
    end
    generator[0] = 1;
    for (int i = 0; i < 16; i++) begin
      for (int j = i + 1; j > 0; j--) begin
        generator[j] = generator[j - 1] ^ gf_mul(generator[j], alpha_power(i));
      end
      generator[0] = gf_mul(generator[0], alpha_power(i));
    end
  endtask

  // CODEWORD STORE
  int codeword_count;
  int length_of   [MAX_CODEWORDS];
  int category_of [MAX_CODEWORDS];
  bit decode_of   [MAX_CODEWORDS];
  int flag_count  [MAX_CODEWORDS];
  int start_step  [MAX_CODEWORDS];
  int sent        [MAX_CODEWORDS][DVBS_CODEWORD];
  int received    [MAX_CODEWORDS][DVBS_CODEWORD];
  bit flagged     [MAX_CODEWORDS][DVBS_CODEWORD];
  int output_seen [MAX_CODEWORDS][DVBS_CODEWORD];

  task automatic encode(input int id, input int n);
    int remainder [16];
    int feedback;
    for (int j = 0; j < 16; j++) begin
      remainder[j] = 0;
    end
    for (int i = 0; i < n - 16; i++) begin
      sent[id][i] = $urandom_range(255);
      feedback    = sent[id][i] ^ remainder[15];
      for (int j = 15; j > 0; j--) begin
        remainder[j] = remainder[j - 1] ^ gf_mul(feedback, generator[j]);
      end
      remainder[0] = gf_mul(feedback, generator[0]);
    end
    for (int j = 0; j < 16; j++) begin
      sent[id][n - 16 + j] = remainder[15 - j];
    end
  endtask

  function automatic bit is_codeword(input int id, input int n);
    int syndrome;
    for (int j = 0; j < 16; j++) begin
      syndrome = 0;
      for (int i = 0; i < n; i++) begin
        syndrome = gf_mul(syndrome, alpha_power(j)) ^ output_seen[id][i];
      end
      if (syndrome != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // CHANNEL
  bit chosen [DVBS_CODEWORD];

  task automatic pick_positions(input int n, input int count, output int positions [DVBS_CODEWORD]);
    int candidate;
    for (int i = 0; i < n; i++) begin
      chosen[i] = 1'b0;
    end
    for (int k = 0; k < count; k++) begin
      do begin
        candidate = $urandom_range(n - 1);
      end while (chosen[candidate]);
      chosen[candidate] = 1'b1;
      positions[k]      = candidate;
    end
  endtask

  task automatic corrupt(input int id, input int position);
    received[id][position] = sent[id][position] ^ $urandom_range(255, 1);
  endtask

  task automatic make_codeword(input int id, input int n, input int category);
    int positions [DVBS_CODEWORD];
    int errors;
    int flags;

    encode(id, n);
    length_of[id]   = n;
    category_of[id] = category;
    decode_of[id]   = (category != PASS_THROUGH);
    for (int i = 0; i < n; i++) begin
      received[id][i] = sent[id][i];
      flagged[id][i]  = 1'b0;
    end

    case (category)
      FEW_ERRORS: begin
        errors = $urandom_range(8, 1);
        pick_positions(n, errors, positions);
        for (int k = 0; k < errors; k++) begin
          corrupt(id, positions[k]);
        end
      end

      MANY_ERRORS: begin
        errors = $urandom_range(12, 9);
        pick_positions(n, errors, positions);
        for (int k = 0; k < errors; k++) begin
          corrupt(id, positions[k]);
        end
      end

      ERASURES: begin
        flags  = $urandom_range(12, 1);
        errors = $urandom_range((12 - flags) / 2, 0);
        pick_positions(n, flags + errors, positions);
        for (int k = 0; k < flags; k++) begin
          flagged[id][positions[k]] = 1'b1;
          if ($urandom_range(9) < 7) begin
            corrupt(id, positions[k]);
          end
        end
        for (int k = flags; k < flags + errors; k++) begin
          corrupt(id, positions[k]);
        end
      end

      REPAIRED_FLAGS: begin
        pick_positions(n, 14, positions);
        for (int k = 0; k < 11; k++) begin
          flagged[id][positions[k]] = 1'b1;
        end
        for (int k = 11; k < 14; k++) begin
          corrupt(id, positions[k]);
        end
      end

      EXCESS_FLAGS: begin
        flags = $urandom_range(17, 12);
        pick_positions(n, flags + 1, positions);
        for (int k = 0; k < flags; k++) begin
          flagged[id][positions[k]] = 1'b1;
          corrupt(id, positions[k]);
        end
        corrupt(id, positions[flags]);
      end

      FIFTEEN_WRONG: begin
        pick_positions(n, 15, positions);
        for (int k = 0; k < 12; k++) begin
          flagged[id][positions[k]] = 1'b1;
        end
        for (int k = 0; k < 15; k++) begin
          corrupt(id, positions[k]);
        end
      end

      TWELVE_FLAGGED: begin
        pick_positions(n, 12, positions);
        for (int k = 0; k < 12; k++) begin
          flagged[id][positions[k]] = 1'b1;
          corrupt(id, positions[k]);
        end
      end

      // Within reach of an erasure decode with two check bytes or fewer, which must be refused.
      BEYOND_LIMIT: begin
        flags  = $urandom_range(11, 7);
        errors = (14 - flags) / 2;
        pick_positions(n, flags + errors, positions);
        for (int k = 0; k < flags; k++) begin
          flagged[id][positions[k]] = 1'b1;
        end
        for (int k = 0; k < flags + errors; k++) begin
          corrupt(id, positions[k]);
        end
      end

      PASS_THROUGH: begin
        errors = $urandom_range(20);
        pick_positions(n, errors, positions);
        for (int k = 0; k < errors; k++) begin
          corrupt(id, positions[k]);
        end
      end

      default: begin
      end
    endcase

    flag_count[id] = 0;
    for (int i = 0; i < n; i++) begin
      flag_count[id] += int'(flagged[id][i]);
    end
  endtask

  // BYTE STREAM
  int  stream_length;
  int  stream_codeword [MAX_STEPS];
  int  stream_position [MAX_STEPS];
  int  stream_byte     [MAX_STEPS];

  task automatic append_filler(input int count);
    for (int k = 0; k < count; k++) begin
      stream_codeword[stream_length] = -1;
      stream_position[stream_length] = 0;
      stream_byte[stream_length]     = $urandom_range(255);
      stream_length++;
    end
  endtask

  task automatic append_codeword(input int id);
    start_step[id] = stream_length;
    for (int i = 0; i < length_of[id]; i++) begin
      stream_codeword[stream_length] = id;
      stream_position[stream_length] = i;
      stream_byte[stream_length]     = received[id][i];
      stream_length++;
    end
  endtask

  // SCORE
  int passed;
  int failed;
  int accepted_count;
  int rejected_count;
  int miscorrected;
  int category_total    [CATEGORIES];
  int category_accepted [CATEGORIES];
  int max_busy_clocks;
  int longest_busy [2];
  int max_decision_steps;
  int fault_latency;
  int fault_data;
  bit fault_pending;
  bit decoded_seen     [MAX_CODEWORDS];
  bit result_accepted_of [MAX_CODEWORDS];
  int result_bytes_of  [MAX_CODEWORDS];
  int result_step_of   [MAX_CODEWORDS];
  bit second_decode_of [MAX_CODEWORDS];
  int category_second  [CATEGORIES];
  bit accepted_seen    [MAX_CODEWORDS];
  bit decoded_flag_seen [MAX_CODEWORDS];
  bit flags_steady     [MAX_CODEWORDS];
  int result_queue [$];

  int errors;
  int codeword_errors;
  int failed_codewords;
  int abandoned;
  bit judged [MAX_CODEWORDS];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL: %s", message);
    end
  endtask

  task automatic judge_codeword(input int id);
    int n;
    int distance;
    int wrong;
    int unflagged_changes;
    bit matches_sent;
    bit matches_received;
    bit must_correct;
    bit errors_only_reach;
    bit erasure_reach;
    int errors_before;
    int expected;

    n                 = length_of[id];
    distance          = 0;
    wrong             = 0;
    unflagged_changes = 0;
    matches_sent      = 1'b1;
    matches_received  = 1'b1;
    for (int i = 0; i < n; i++) begin
      expected = sent[id][i];
      if (fault_pending && id >= fault_data && category_of[id] == FEW_ERRORS && i == 0) begin
        expected      = expected ^ 1;
        fault_pending = 1'b0;
      end
      if (received[id][i] != sent[id][i]) begin
        wrong++;
      end
      if (output_seen[id][i] != expected) begin
        matches_sent = 1'b0;
      end
      if (output_seen[id][i] != received[id][i]) begin
        matches_received = 1'b0;
        distance++;
        if (!flagged[id][i]) begin
          unflagged_changes++;
        end
      end
    end

    // Beyond eight wrong bytes the errors-only decode may legally reach another codeword, and the
    // erasure decode may do so where the true pattern is out of its reach.
    must_correct      = (category_of[id] inside {CLEAN, FEW_ERRORS, ERASURES, REPAIRED_FLAGS, TWELVE_FLAGGED});
    errors_only_reach = (wrong > 8) && (distance <= 8);
    erasure_reach     = !must_correct && (flag_count[id] >= 1) && (flag_count[id] <= 12) && (2 * unflagged_changes + flag_count[id] <= 12);
    errors_before     = errors;
    category_total[category_of[id]]++;

    if (!flags_steady[id]) begin
      fail($sformatf("codeword %0d: out_start missing or flags not held over the codeword", id));
    end

    if (decoded_flag_seen[id] != decode_of[id]) begin
      fail($sformatf("codeword %0d: out_decoded %0d, expected %0d", id, decoded_flag_seen[id], decode_of[id]));
    end

    if (!decode_of[id]) begin
      if (accepted_seen[id] || !matches_received || decoded_seen[id]) begin
        fail($sformatf("codeword %0d: a pass-through codeword was changed or reported", id));
      end
    end else begin
      if (!decoded_seen[id]) begin
        fail($sformatf("codeword %0d: no result pulse", id));
      end else if (result_accepted_of[id] != accepted_seen[id]) begin
        fail($sformatf("codeword %0d: result_accepted %0d but out_accepted %0d", id, result_accepted_of[id], accepted_seen[id]));
      end

      if (accepted_seen[id]) begin
        accepted_count++;
        category_accepted[category_of[id]]++;
        category_second[category_of[id]] += int'(second_decode_of[id]);
        if (category_of[id] inside {CLEAN, FEW_ERRORS, REPAIRED_FLAGS} && second_decode_of[id]) begin
          fail($sformatf("codeword %0d: category %0d needed the erasure decode", id, category_of[id]));
        end
        if (second_decode_of[id] && !(flag_count[id] >= 1 && flag_count[id] <= 12 && 2 * unflagged_changes + flag_count[id] <= 12)) begin
          fail($sformatf("codeword %0d: erasure decode accepted with %0d flags and %0d other changes", id, flag_count[id], unflagged_changes));
        end
        if (!second_decode_of[id] && distance > 8) begin
          fail($sformatf("codeword %0d: errors-only decode changed %0d bytes", id, distance));
        end
        if (category_of[id] == TWELVE_FLAGGED && matches_sent && !second_decode_of[id]) begin
          fail($sformatf("codeword %0d: twelve flagged errors accepted without the erasure decode", id));
        end
        if (result_bytes_of[id] != distance) begin
          fail($sformatf("codeword %0d: result_bytes %0d, bytes changed %0d", id, result_bytes_of[id], distance));
        end
        if (!is_codeword(id, n)) begin
          fail($sformatf("codeword %0d: accepted output is no codeword", id));
        end else if (!matches_sent) begin
          if (errors_only_reach || erasure_reach) begin
            miscorrected++;
          end else begin
            fail($sformatf("codeword %0d: category %0d accepted a wrong codeword %0d bytes from the received one", id, category_of[id], distance));
          end
        end
      end else begin
        rejected_count++;
        if (!matches_received) begin
          fail($sformatf("codeword %0d: rejected codeword was changed", id));
        end
        if (must_correct) begin
          fail($sformatf("codeword %0d: category %0d not corrected", id, category_of[id]));
        end
      end
    end

    judged[id] = 1'b1;
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed_codewords++;
      codeword_errors += errors - errors_before;
    end
  endtask

  // DRIVER AND MONITOR
  int  step_count;
  int  spacing_mode;
  int  busy_clocks;

  task automatic check_consumed(input int step);
    int source;
    int id;
    int position;

    if ($isunknown({out_byte, out_start, out_decoded, out_accepted})) begin
      fail($sformatf("step %0d: unknown value on an output", step));
    end

    source = step - LATENCY - fault_latency;
    if (source < 0 || source >= stream_length) begin
      if (out_start) begin
        fail($sformatf("step %0d: out_start outside any codeword", step));
      end
      if (source < 0 && step < LATENCY && out_byte != 8'h00) begin
        fail($sformatf("step %0d: byte %02h before the buffer filled", step, out_byte));
      end
      return;
    end

    id       = stream_codeword[source];
    position = stream_position[source];
    if (id < 0) begin
      if (out_start || out_decoded || out_accepted) begin
        fail($sformatf("step %0d: codeword flags on a filler byte", step));
      end
      if (out_byte != 8'(stream_byte[source])) begin
        fail($sformatf("step %0d: filler byte %02h, expected %02h", step, out_byte, 8'(stream_byte[source])));
      end
      return;
    end

    output_seen[id][position] = out_byte;
    if (position == 0) begin
      flags_steady[id]      = out_start;
      accepted_seen[id]     = out_accepted;
      decoded_flag_seen[id] = out_decoded;
    end else if (out_start || out_accepted != accepted_seen[id] || out_decoded != decoded_flag_seen[id]) begin
      flags_steady[id] = 1'b0;
    end
    if (position == length_of[id] - 1) begin
      judge_codeword(id);
    end
  endtask

  // Runs the stream at byte steps spaced 8 clocks apart (one step a clock) or at random spacing.
  task automatic run_stream(input int stop_at);
    int gap;
    gap = 0;
    step_count = 0;
    while (step_count < stream_length + LATENCY + 2 && (stop_at < 0 || step_count < stop_at)) begin
      @(negedge clk);
      if (gap == 0) begin
        check_consumed(step_count);
        byte_step = 1'b1;
        if (step_count < stream_length) begin
          in_byte    = 8'(stream_byte[step_count]);
          in_start   = (stream_codeword[step_count] >= 0) && (stream_position[step_count] == 0);
          in_decode  = (stream_codeword[step_count] >= 0) && decode_of[stream_codeword[step_count]];
          in_erasure = (stream_codeword[step_count] >= 0) && flagged[stream_codeword[step_count]][stream_position[step_count]];
          if (in_start && in_decode) begin
            result_queue.push_back(stream_codeword[step_count]);
          end
        end else begin
          in_byte    = 8'h00;
          in_start   = 1'b0;
          in_decode  = 1'b0;
          in_erasure = 1'b0;
        end
        step_count++;
        gap = (spacing_mode == 0) ? 7 : 7 + $urandom_range(spacing_mode);
      end else begin
        byte_step = 1'b0;
        in_start  = 1'b0;
        gap--;
      end
    end
    @(negedge clk);
    byte_step = 1'b0;
  endtask

  // RESULT PULSES
  always @(negedge clk) begin
    int id;
    if (rst_n && $isunknown({result_valid, result_accepted, result_changed, result_bytes})) begin
      fail("unknown value on a result output");
    end
    if (rst_n && result_valid) begin
      if (result_queue.size() == 0) begin
        fail("result pulse with no decoded codeword outstanding");
      end else begin
        id                     = result_queue.pop_front();
        decoded_seen[id]       = 1'b1;
        result_accepted_of[id] = result_accepted;
        result_bytes_of[id]    = result_bytes;
        result_step_of[id]     = step_count;
        second_decode_of[id]   = dut.u_decoder.second;
        if (result_changed != (result_accepted && result_bytes != 0)) begin
          fail($sformatf("codeword %0d: result_changed inconsistent", id));
        end
        if (step_count - (start_step[id] + length_of[id]) > max_decision_steps) begin
          max_decision_steps = step_count - (start_step[id] + length_of[id]);
        end
      end
    end
  end

  // RESULTS AFTER A RESTART
  // The decoder sits behind a clock gate while idle, and a restart must still reach its verdict.
  logic [1:0] restart_seen;

  always @(posedge clk) begin
    restart_seen <= {restart_seen[0], restart & rst_n};
  end

  always @(negedge clk) begin
    if (rst_n && restart_seen[1] && (result_accepted || result_bytes != 5'd0)) begin
      fail("result_accepted or result_bytes kept across a restart");
    end
  end

  // DECODER OCCUPANCY
  always @(posedge clk) begin
    if (dut.u_decoder.busy) begin
      busy_clocks++;
      if (busy_clocks > max_busy_clocks) begin
        max_busy_clocks = busy_clocks;
      end
    end else begin
      busy_clocks = 0;
    end
  end

  // PHASES
  task automatic run_phase(input string name, input bit standard, input int count, input int spacing, input int worst_case, input int stop_at);
    int n;
    int category;
    int first_id;

    restart = 1'b1;
    std     = standard;
    @(negedge clk);
    restart = 1'b0;
    result_queue.delete();

    n               = standard ? DSS_CODEWORD : DVBS_CODEWORD;
    stream_length   = 0;
    max_busy_clocks = 0;
    spacing_mode  = spacing;
    first_id      = codeword_count;
    append_filler($urandom_range(40, 3));
    for (int k = 0; k < count; k++) begin
      if (worst_case != 0) begin
        category = TWELVE_FLAGGED;
      end else begin
        category = $urandom_range(CATEGORIES - 1);
      end
      make_codeword(codeword_count, n, category);
      append_codeword(codeword_count);
      codeword_count++;
      if (worst_case == 0 && $urandom_range(3) == 0) begin
        append_filler($urandom_range(30, 1));
      end
    end
    append_filler(n);

    run_stream(stop_at);
    if (stop_at >= 0) begin
      for (int id = first_id; id < codeword_count; id++) begin
        abandoned += int'(!judged[id]);
      end
    end
    $display("phase %s: codewords %0d..%0d, %0d steps, longest decoder occupancy %0d clocks", name, first_id, codeword_count - 1, stream_length, max_busy_clocks);
    if (max_busy_clocks > longest_busy[standard]) begin
      longest_busy[standard] = max_busy_clocks;
    end
  endtask

  initial begin
    int base_failed;

    fault_latency = 0;
    fault_data    = 0;
    if ($test$plusargs("fault_latency")) begin
      fault_latency = 1;
    end
    fault_pending = 1'b0;
    if ($value$plusargs("fault_data=%d", fault_data)) begin
      fault_pending = 1'b1;
      $display("fault: reference altered for the first codeword with 1 to 8 errors from codeword %0d on", fault_data);
    end

    build_field();
    passed             = 0;
    failed             = 0;
    errors             = 0;
    codeword_errors    = 0;
    failed_codewords   = 0;
    abandoned          = 0;
    codeword_count     = 0;
    accepted_count     = 0;
    rejected_count     = 0;
    miscorrected       = 0;
    max_busy_clocks    = 0;
    max_decision_steps = 0;
    busy_clocks        = 0;
    for (int c = 0; c < CATEGORIES; c++) begin
      category_total[c]    = 0;
      category_accepted[c] = 0;
      category_second[c]   = 0;
    end

    rst_n      = 1'b0;
    restart    = 1'b0;
    test_mode  = 1'b0;
    std        = 1'b0;
    byte_step  = 1'b0;
    in_byte    = 8'h00;
    in_erasure = 1'b0;
    in_start   = 1'b0;
    in_decode  = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_phase("DVB-S mixed, one step a clock", 1'b0, 400, 0, 0, -1);
    run_phase("DSS mixed, one step a clock", 1'b1, 400, 0, 0, -1);
    run_phase("DSS cut by a restart while decoding", 1'b1, 20, 0, 1, 5 * DSS_CODEWORD + 40);
    run_phase("DVB-S mixed, random spacing", 1'b0, 150, 6, 0, -1);
    run_phase("DSS mixed, random spacing", 1'b1, 150, 6, 0, -1);
    run_phase("DSS back to back, twelve flagged errors", 1'b1, 120, 0, 1, -1);
    run_phase("DVB-S back to back, twelve flagged errors", 1'b0, 60, 0, 1, -1);
    test_mode = 1'b1;
    run_phase("DVB-S mixed, clock gates held open", 1'b0, 60, 0, 0, -1);
    test_mode = 1'b0;

    $display("categories (total / accepted): clean %0d/%0d, 1-8 errors %0d/%0d, 9-12 errors %0d/%0d, erasures %0d/%0d, 11 repaired + 3 %0d/%0d, 12-17 flags + 1 %0d/%0d, 15 wrong 12 flagged %0d/%0d, 12 flagged %0d/%0d, pass-through %0d/%0d, 2e + f of 13 or 14 %0d/%0d",
             category_total[0], category_accepted[0], category_total[1], category_accepted[1], category_total[2], category_accepted[2],
             category_total[3], category_accepted[3], category_total[4], category_accepted[4], category_total[5], category_accepted[5],
             category_total[6], category_accepted[6], category_total[7], category_accepted[7], category_total[8], category_accepted[8],
             category_total[9], category_accepted[9]);
    $display("accepted by the erasure decode: erasures %0d, 11 repaired + 3 %0d, 12 flagged %0d", category_second[ERASURES], category_second[REPAIRED_FLAGS], category_second[TWELVE_FLAGGED]);
    $display("accepted %0d, rejected %0d, allowed miscorrections %0d, cut by a restart %0d", accepted_count, rejected_count, miscorrected, abandoned);
    $display("longest decoder occupancy %0d clocks DVB-S, %0d clocks DSS (DSS codewords arrive every %0d clocks), longest decision %0d byte periods after the last byte", longest_busy[0], longest_busy[1], 8 * DSS_CODEWORD, max_decision_steps);

    if (passed + failed_codewords + abandoned != codeword_count) begin
      fail($sformatf("%0d codewords sent, %0d judged, %0d cut by a restart", codeword_count, passed + failed_codewords, abandoned));
    end

    // Checks outside any one codeword count as failures of their own.
    failed = failed_codewords + ((errors != codeword_errors) ? 1 : 0);

    $display("fec_rs_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("fec_rs_tb: failures");
    end
    $finish;
  end

endmodule
