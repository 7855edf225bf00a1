module tb_ts_scoreboard #(
  parameter int MAX_BYTES   = 1 << 18,
  parameter int MAX_PACKETS = 4096
) (
  input logic       clk,
  input logic [7:0] ts_data,
  input logic       ts_valid,
  input logic       ts_start,
  input logic       ts_error,
  input logic       enable,         // outputs are judged only once reset has acted
  input int         stream_index
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DELAY_BYTES      = 2696;
  localparam int INTERLEAVE_BYTES = 2244;
  localparam int DELAY_STEPS      = 8 * DELAY_BYTES;
  localparam int PRBS_BYTES       = 8 * 188 - 1;

  // EXPECTED STREAM
  logic [7:0] expected [0:MAX_BYTES-1];
  logic [3:0] model_error [0:MAX_PACKETS-1];
  logic [7:0] prbs [0:PRBS_BYTES-1];
  int packet_count;
  int model_error_lines;
  int model_first_packet;
  bit compare_model;

  // STREAM FORMAT
  bit dss;
  int packet_bytes;
  int codeword_bytes;
  int rate_bits;          // information bits per puncture period
  int rate_period;        // code bits per puncture period
  int offset_symbols;
  bit descramble;
  int passes;

  // RESULTS
  int errors;
  int good_packets;
  int error_packets;
  int cut_packets;
  int first_number;       // first complete packet of the current epoch
  int first_seen;         // first packet identified in the current epoch, complete or not
  int last_number;

  // EPOCH AND LOCK
  int epoch;
  bit grace;              // a restart was asked for and has not been acknowledged yet
  bit lock_seen;
  int lock_generation;
  longint lock_cycle;
  bit awaiting_first;
  longint first_gap;      // cycles from the lock seen to the first byte of the epoch

  // PACKET IN FLIGHT
  bit in_packet;
  bit packet_old;         // opened before the current epoch or lock
  int packet_epoch;
  int packet_generation;
  int byte_index;
  bit packet_error;
  bit packet_descramble;
  bit identified;
  int packet_number;
  int packet_stream_index;
  logic [7:0] head [0:3];

  // TIMING
  longint cycle;
  longint last_byte_cycle;
  bit previous_valid;
  int starts;
  int start_number [0:MAX_PACKETS-1];
  realtime start_time [0:MAX_PACKETS-1];

  bit next_known;
  int next_number;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.1f ns scoreboard: %s", $realtime, text);
  endfunction

  // PRBS OF THE ENERGY DISPERSAL
  initial begin
    logic [15:1] state;
    logic bit_out;
    logic [7:0] value;
    state = 15'b000000010101001;
    for (int index = 0; index < PRBS_BYTES; index++) begin
      value = 8'h00;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        bit_out = state[14] ^ state[15];
        state = {state[14:1], bit_out};
        value = {value[6:0], bit_out};
      end
      prbs[index] = value;
    end
  end

  initial begin
    errors = 0;
    cycle = 0;
    last_byte_cycle = -1000;
    previous_valid = 1'b0;
    in_packet = 1'b0;
    epoch = 0;
    grace = 1'b0;
    lock_seen = 1'b0;
    lock_generation = 0;
    lock_cycle = 0;
    compare_model = 1'b0;
    model_error_lines = 0;
    packet_count = 0;
    descramble = 1'b1;
    passes = 1;
    clear_results();
  end

  task automatic clear_results();
    good_packets = 0;
    error_packets = 0;
    cut_packets = 0;
    first_number = -1;
    first_seen = -1;
    last_number = -1;
    starts = 0;
    next_known = 1'b0;
    awaiting_first = 1'b1;
    first_gap = -1;
  endtask

  // CASE LOADING
  task automatic load(input string base, input int packets, input bit standard_dss, input int rate_code,
                      input int offset, input int model_first);
    int handle;
    dss = standard_dss;
    packet_bytes = dss ? 130 : 188;
    codeword_bytes = dss ? 146 : 204;
    packet_count = packets;
    offset_symbols = offset;
    model_first_packet = model_first;
    case (rate_code)
      0: begin rate_bits = 1; rate_period = 2; end
      1: begin rate_bits = 2; rate_period = 3; end
      2: begin rate_bits = 3; rate_period = 4; end
      3: begin rate_bits = 5; rate_period = 6; end
      4: begin rate_bits = 7; rate_period = 8; end
      default: begin rate_bits = 6; rate_period = 7; end
    endcase
    if (packets * packet_bytes > MAX_BYTES) begin
      fail($sformatf("%s.ts holds %0d packets, more than the bench's %0d bytes", base, packets, MAX_BYTES));
      packet_count = MAX_BYTES / packet_bytes;
    end
    $readmemh({base, ".ts"}, expected);
    model_error_lines = 0;
    handle = $fopen({base, ".err"}, "r");
    if (handle != 0) begin
      int code;
      string line;
      while (!$feof(handle) && model_error_lines < MAX_PACKETS) begin
        code = $fgets(line, handle);
        if (code > 0 && line.len() > 0 && (line[0] == "0" || line[0] == "1")) begin
          model_error[model_error_lines] = (line[0] == "1") ? 4'h1 : 4'h0;
          model_error_lines++;
        end
      end
      $fclose(handle);
    end
  endtask

  // Channel bytes that the stream has delivered, counted from the first superframe start.
  function automatic longint channel_bytes(input int index);
    longint bits;
    bits = (longint'(index) - offset_symbols) * 2 * rate_bits / rate_period;
    return bits / 8;
  endfunction

  function automatic logic [7:0] expected_byte(input int number, input int index, input bit plain);
    logic [7:0] value;
    value = expected[number * packet_bytes + index];
    if (dss || plain) begin
      return value;
    end
    if (index == 0) begin
      return (number % 8 == 0) ? 8'hB8 : 8'h47;
    end
    return value ^ prbs[(number % 8) * 188 + index - 1];
  endfunction

  // Bytes 1 to 3 carry the packet number. Without descrambling they are taken through the PRBS of
  // each of the eight group positions in turn, and the position must agree with the number.
  function automatic int identify();
    int number;
    if (dss || packet_descramble) begin
      number = {8'h00, head[1], head[2], head[3]};
      return (number < packet_count) ? number : -1;
    end
    for (int position = 0; position < 8; position++) begin
      number = {8'h00, head[1] ^ prbs[position * 188], head[2] ^ prbs[position * 188 + 1],
                head[3] ^ prbs[position * 188 + 2]};
      if (number < packet_count && number % 8 == position && expected_byte(number, 0, 1'b0) == head[0]) begin
        return number;
      end
    end
    return -1;
  endfunction

  // EPOCHS
  task automatic restart_requested();
    grace = 1'b1;
  endtask

  task automatic begin_epoch(input bit plain, input int active_passes);
    epoch++;
    grace = 1'b0;
    lock_seen = 1'b0;
    descramble = plain;
    passes = active_passes;
    next_known = 1'b0;
    awaiting_first = 1'b1;
    first_gap = -1;
    first_number = -1;
    first_seen = -1;
    starts = 0;
  endtask

  task automatic note_lock(input bit locked);
    if (locked && !lock_seen) begin
      lock_seen = 1'b1;
      lock_generation++;
      lock_cycle = cycle;
      next_known = 1'b0;
      awaiting_first = 1'b1;
    end else if (!locked && lock_seen) begin
      lock_seen = 1'b0;
      lock_generation++;
    end
  endtask

  // BYTE MONITOR
  always @(negedge clk) begin
    cycle++;
    if (enable !== 1'b1) begin
      previous_valid = 1'b0;
    end else if (ts_start === 1'b1 && ts_valid !== 1'b1) begin
      fail("ts_start without ts_valid");
    end
    if (enable === 1'b1 && ts_valid === 1'b1) begin
      take_byte();
    end
    if (enable === 1'b1) begin
      previous_valid = (ts_valid === 1'b1);
    end
  end

  task automatic take_byte();
    logic [7:0] want;
    if (previous_valid) begin
      fail("ts_valid high for two cycles");
    end else if (cycle - last_byte_cycle < 8) begin
      fail($sformatf("two bytes %0d cycles apart, within one byte period", cycle - last_byte_cycle));
    end
    last_byte_cycle = cycle;

    if (ts_start === 1'b1) begin
      if (in_packet) begin
        close_cut();
      end
      open_packet();
    end else if (!in_packet) begin
      fail("a byte without ts_start outside a packet");
      return;
    end

    if (byte_index > 0 && ts_error !== packet_error) begin
      fail($sformatf("ts_error changes at byte %0d of a packet", byte_index));
    end
    if (byte_index < 4) begin
      head[byte_index] = ts_data;
    end
    byte_index++;

    if (!packet_error) begin
      if (byte_index == 4) begin
        packet_number = identify();
        identified = (packet_number >= 0);
        if (identified && !packet_old && first_seen < 0) begin
          first_seen = packet_number - error_packets;
        end
        if (!identified) begin
          fail($sformatf("packet with head %02h %02h %02h %02h and ts_error low matches no packet of the stream",
                         head[0], head[1], head[2], head[3]));
        end else begin
          for (int index = 0; index < 4; index++) begin
            want = expected_byte(packet_number, index, packet_descramble);
            if (head[index] !== want) begin
              fail($sformatf("packet %0d byte %0d is %02h, expected %02h", packet_number, index, head[index], want));
            end
          end
        end
      end else if (byte_index > 4 && identified) begin
        want = expected_byte(packet_number, byte_index - 1, packet_descramble);
        if (ts_data !== want) begin
          fail($sformatf("packet %0d byte %0d is %02h, expected %02h", packet_number, byte_index - 1, ts_data, want));
        end
      end
    end

    if (byte_index == packet_bytes) begin
      close_packet();
    end
  endtask

  task automatic open_packet();
    in_packet = 1'b1;
    byte_index = 0;
    packet_error = (ts_error === 1'b1);
    packet_descramble = descramble;
    identified = 1'b0;
    packet_number = -1;
    packet_epoch = epoch;
    packet_generation = lock_generation;
    packet_stream_index = stream_index;
    packet_old = grace;
    if (grace) begin
      return;
    end
    if (!lock_seen) begin
      fail("a packet starts while the lock is not seen in STATUS");
    end else if (awaiting_first) begin
      awaiting_first = 1'b0;
      first_gap = cycle - lock_cycle;
      if (first_gap < longint'(passes) * DELAY_STEPS * 9 / 10) begin
        fail($sformatf("first packet %0d cycles after lock, less than %0d passes can take", first_gap, passes));
      end
    end
    if (starts < MAX_PACKETS) begin
      start_time[starts] = $realtime;
      start_number[starts] = -1;
      starts++;
    end
  endtask

  // A packet cut short is legal only where a restart, a reset or a loss of lock came after its start.
  task automatic close_cut();
    if (!packet_old && packet_epoch == epoch && packet_generation == lock_generation) begin
      fail($sformatf("packet cut after %0d bytes without a restart or a loss of lock", byte_index));
    end
    cut_packets++;
    in_packet = 1'b0;
  endtask

  task automatic cut_in_flight();
    if (in_packet) begin
      cut_packets++;
      in_packet = 1'b0;
    end
  endtask

  task automatic close_packet();
    int number;
    longint needed;
    in_packet = 1'b0;
    if (packet_old) begin
      return;
    end
    number = -1;
    if (packet_error) begin
      error_packets++;
      if (next_known) begin
        number = next_number;
      end
    end else begin
      good_packets++;
      if (identified) begin
        number = packet_number;
      end
    end
    if (number < 0) begin
      return;
    end

    if (next_known && number != next_number) begin
      fail($sformatf("packet %0d follows packet %0d", number, next_number - 1));
    end
    next_known = 1'b1;
    next_number = number + 1;
    if (first_number < 0) begin
      first_number = number;
    end
    last_number = number;
    if (starts > 0 && starts <= MAX_PACKETS) begin
      start_number[starts - 1] = number;
    end

    // No packet leaves before every byte of its codeword has gone in.
    needed = longint'(codeword_bytes) * number + INTERLEAVE_BYTES + longint'(passes - 1) * DELAY_BYTES;
    if (channel_bytes(packet_stream_index) < needed) begin
      fail($sformatf("packet %0d started when only %0d channel bytes had been sent", number,
                     channel_bytes(packet_stream_index)));
    end

    if (compare_model && number - model_first_packet >= 0 && number - model_first_packet < model_error_lines) begin
      if (model_error[number - model_first_packet][0] != packet_error) begin
        fail($sformatf("packet %0d has ts_error %0d, the model %0d", number, packet_error,
                       model_error[number - model_first_packet][0]));
      end
    end
  endtask

  // Steady throughput over whole codewords, in decoded bits (parity included) per microsecond.
  function automatic real throughput_mbps(input int skip);
    int first;
    int last;
    first = -1;
    last = -1;
    for (int index = skip; index < starts; index++) begin
      if (start_number[index] >= 0) begin
        if (first < 0) begin
          first = index;
        end
        last = index;
      end
    end
    if (first < 0 || last <= first) begin
      return 0.0;
    end
    return real'(start_number[last] - start_number[first]) * codeword_bytes * 8 /
           ((start_time[last] - start_time[first]) / 1000.0);
  endfunction

endmodule
