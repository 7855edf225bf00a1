// Symbol input, symbol mapping and depuncture into trellis steps.
module fec_sync_depuncture #(parameter int NUM_PASSES = 3) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic        restart_next,     // restart is high in the next cycle
  input  logic        rewind,           // with restart_next: a change of hypothesis keeps the buffer
  input  logic        restart,
  input  logic        restart_clear,    // with restart: a new configuration empties the buffer
  input  logic        load,             // cycle after restart: the new hypothesis is taken
  input  logic [2:0]  rate,
  input  logic [2:0]  phase,
  input  logic [2:0]  mapping,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [2:0]  sym_i,
  input  logic [2:0]  sym_q,
  output logic        step,
  output logic [2:0]  soft_x,
  output logic [2:0]  soft_y,
  output logic [NUM_PASSES-1:0] erase_x,
  output logic [NUM_PASSES-1:0] erase_y
);

  localparam int BUFFER_DEPTH = 16;
  localparam int BUFFER_ROOM  = 7;      // bits before a grant, see the grant below

  // PUNCTURE PATTERNS
  // Bit j of a row belongs to info bit j of the period.
  function automatic logic [7:0] x_row(input logic [2:0] code);
    case (code)
      3'd1:    x_row = 8'b00000001;
      3'd2:    x_row = 8'b00000101;
      3'd3:    x_row = 8'b00010101;
      3'd4:    x_row = 8'b01010001;
      3'd5:    x_row = 8'b00101001;
      default: x_row = 8'b00000001;
    endcase
  endfunction

  function automatic logic [7:0] y_row(input logic [2:0] code);
    case (code)
      3'd1:    y_row = 8'b00000011;
      3'd2:    y_row = 8'b00000011;
      3'd3:    y_row = 8'b00001011;
      3'd4:    y_row = 8'b00101111;
      3'd5:    y_row = 8'b00010111;
      default: y_row = 8'b00000001;
    endcase
  endfunction

  function automatic logic [2:0] period_steps(input logic [2:0] code);
    case (code)
      3'd1:    period_steps = 3'd2;
      3'd2:    period_steps = 3'd3;
      3'd3:    period_steps = 3'd5;
      3'd4:    period_steps = 3'd7;
      3'd5:    period_steps = 3'd6;
      default: period_steps = 3'd1;
    endcase
  endfunction

  function automatic logic [3:0] period_bits(input logic [2:0] code);
    case (code)
      3'd1:    period_bits = 4'd3;
      3'd2:    period_bits = 4'd4;
      3'd3:    period_bits = 4'd6;
      3'd4:    period_bits = 4'd8;
      3'd5:    period_bits = 4'd7;
      default: period_bits = 4'd2;
    endcase
  endfunction

  function automatic logic [2:0] next_position(input logic [2:0] position, input logic [2:0] code);
    if (position + 3'd1 == period_steps(code))
      next_position = 3'd0;
    else
      next_position = position + 3'd1;
  endfunction

  function automatic logic [2:0] lag_position(input int lag, input logic [2:0] code);
    case (code)
      3'd1:    lag_position = 3'(lag % 2);
      3'd2:    lag_position = 3'(lag % 3);
      3'd3:    lag_position = 3'(lag % 5);
      3'd4:    lag_position = 3'(lag % 7);
      3'd5:    lag_position = 3'(lag % 6);
      default: lag_position = 3'd0;
    endcase
  endfunction

  // INPUT REGISTERS
  logic       input_valid;
  logic       ready_delayed;
  logic [2:0] input_i;
  logic [2:0] input_q;
  logic       accepted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      ready_delayed <= 1'b0;
      input_i       <= 3'd0;
      input_q       <= 3'd0;
    end else begin
      input_valid   <= sym_valid;
      ready_delayed <= sym_ready;
      input_i       <= sym_i;
      input_q       <= sym_q;
    end
  end

  assign accepted = input_valid & ready_delayed;

  // SYMBOL MAPPING
  // The buffer holds received values, so a new hypothesis can take the symbols of the old one.
  function automatic logic [2:0] mapped(input logic [2:0] value_i, input logic [2:0] value_q,
                                        input logic [2:0] map, input logic second);
    logic [2:0] swapped_i;
    logic [2:0] swapped_q;
    swapped_i = map[2] ? value_q : value_i;
    swapped_q = map[2] ? value_i : value_q;
    case ({map[1:0], second})
      3'b000:  mapped = swapped_i;
      3'b001:  mapped = swapped_q;
      3'b010:  mapped = swapped_q;
      3'b011:  mapped = ~swapped_i;
      3'b100:  mapped = ~swapped_i;
      3'b101:  mapped = ~swapped_q;
      3'b110:  mapped = ~swapped_q;
      default: mapped = swapped_i;
    endcase
  endfunction

  // RECEIVED BIT COUNT
  // The count runs from the first symbol after a new configuration and survives a change of
  // hypothesis, so the puncture phase keeps its meaning across the search and the m ^ 2 move.
  // It counts bits written to the buffer, and the bits still held are taken off at the start.
  logic [2:0] received_mod8;
  logic [2:0] received_mod6;
  logic [2:0] received_mod7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received_mod8 <= 3'd0;
      received_mod6 <= 3'd0;
      received_mod7 <= 3'd0;
    end else if (restart && restart_clear) begin
      received_mod8 <= 3'd0;
      received_mod6 <= 3'd0;
      received_mod7 <= 3'd0;
    end else if (accepted) begin
      received_mod8 <= received_mod8 + 3'd2;
      received_mod6 <= (received_mod6 >= 3'd4) ? received_mod6 - 3'd4 : received_mod6 + 3'd2;
      received_mod7 <= (received_mod7 >= 3'd5) ? received_mod7 - 3'd5 : received_mod7 + 3'd2;
    end
  end

  // START POSITION
  logic [3:0] buffer_count;
  logic [3:0] received_in_period;
  logic [3:0] held_in_period;
  logic [4:0] start_sum;
  logic [3:0] start_bit;
  logic [2:0] start_position;
  logic       start_discard;

  // Bits held in the buffer, modulo the period
  always_comb begin
    case (rate)
      3'd1:    held_in_period = (buffer_count == 4'd2 || buffer_count == 4'd8) ? 4'd2 : ((buffer_count == 4'd4) ? 4'd1 : 4'd0);
      3'd2:    held_in_period = {2'b00, buffer_count[1:0]};
      3'd3:    held_in_period = (buffer_count >= 4'd6) ? buffer_count - 4'd6 : buffer_count;
      3'd4:    held_in_period = {1'b0, buffer_count[2:0]};
      3'd5:    held_in_period = (buffer_count >= 4'd7) ? buffer_count - 4'd7 : buffer_count;
      default: held_in_period = 4'd0;
    endcase
  end

  always_comb begin
    case (rate)
      3'd1:    received_in_period = (received_mod6 >= 3'd3) ? {1'b0, received_mod6 - 3'd3} : {1'b0, received_mod6};
      3'd2:    received_in_period = {2'b00, received_mod8[1:0]};
      3'd3:    received_in_period = {1'b0, received_mod6};
      3'd4:    received_in_period = {1'b0, received_mod8};
      3'd5:    received_in_period = {1'b0, received_mod7};
      default: received_in_period = {3'b000, received_mod8[0]};
    endcase
    start_sum = {1'b0, phase} + received_in_period + period_bits(rate) - held_in_period;
    if (start_sum >= {period_bits(rate), 1'b0})
      start_bit = start_sum - {period_bits(rate), 1'b0};
    else if (start_sum >= period_bits(rate))
      start_bit = start_sum - period_bits(rate);
    else
      start_bit = start_sum;

    // Sent bit 1 is the Y of info bit 0, whose X was never received, and is dropped.
    start_discard = (start_bit == 4'd1);
    if (start_bit == 4'd0)
      start_position = 3'd0;
    else if (start_bit == 4'd1)
      start_position = next_position(3'd0, rate);
    else
      start_position = start_bit[2:0] - 3'd1;
  end

  // BIT BUFFER
  // Slot 2k holds the i value and slot 2k + 1 the q value of a symbol, and the mapping of the
  // current hypothesis turns them into code bits a and b as they are read.
  logic [2:0] buffer [BUFFER_DEPTH];
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;
  logic [3:0] buffer_count_next;
  logic [2:0] position;
  logic       discard;
  logic       has_x;
  logic       has_y;
  logic [1:0] need;
  logic       running;
  logic       fire;
  logic       drop;
  logic [1:0] removed;
  logic [1:0] removed_last;
  logic [3:0] rewound_pointer;
  logic [3:0] rewound_count;
  logic [3:0] second_pointer;
  logic [2:0] first_bit;
  logic [2:0] second_bit;
  logic [7:0] x_pattern;
  logic [7:0] y_pattern;

  assign x_pattern      = x_row(rate);
  assign y_pattern      = y_row(rate);
  assign has_x          = x_pattern[position];
  assign has_y          = y_pattern[position];
  assign need           = {1'b0, has_x} + {1'b0, has_y};
  assign running        = !restart_next && !restart && !load;
  assign fire           = running && !discard && (buffer_count >= {2'b00, need});
  assign drop           = running && discard && (buffer_count != 4'd0);
  assign removed        = fire ? need : (drop ? 2'd1 : 2'd0);
  assign second_pointer = read_pointer + 4'd1;
  assign first_bit      = mapped(buffer[{read_pointer[3:1], 1'b0}], buffer[{read_pointer[3:1], 1'b1}], mapping, read_pointer[0]);
  assign second_bit     = mapped(buffer[{second_pointer[3:1], 1'b0}], buffer[{second_pointer[3:1], 1'b1}], mapping, second_pointer[0]);

  // A change of hypothesis is raised by the strobe of the old one's last step, and the step after it
  // may already have been taken. Its bits go back to the buffer, and the rest of a symbol that the
  // last step took a bit from is dropped.
  always_comb begin
    rewound_pointer = read_pointer - {2'b00, removed_last};
    rewound_count   = buffer_count + {2'b00, removed_last};
    if (rewound_pointer[0]) begin
      rewound_pointer = rewound_pointer + 4'd1;
      rewound_count   = rewound_count - 4'd1;
    end
  end

  always_comb begin
    if (restart && restart_clear)
      buffer_count_next = 4'd0;
    else if (rewind)
      buffer_count_next = rewound_count + (accepted ? 4'd2 : 4'd0);
    else
      buffer_count_next = buffer_count - {2'b00, removed} + (accepted ? 4'd2 : 4'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= 4'd0;
      write_pointer <= 4'd0;
      buffer_count  <= 4'd0;
      removed_last  <= 2'd0;
    end else if (restart && restart_clear) begin
      read_pointer  <= 4'd0;
      write_pointer <= 4'd0;
      buffer_count  <= 4'd0;
      removed_last  <= 2'd0;
    end else begin
      buffer_count <= buffer_count_next;
      removed_last <= removed;
      if (rewind)
        read_pointer <= rewound_pointer;
      else
        read_pointer <= read_pointer + {2'b00, removed};
      if (accepted)
        write_pointer <= write_pointer + 4'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < BUFFER_DEPTH; index++)
        buffer[index] <= 3'd0;
    end else if (accepted && !(restart && restart_clear)) begin
      buffer[write_pointer]        <= input_i;
      buffer[write_pointer + 4'd1] <= input_q;
    end
  end

  // Two bits in flight ahead of the buffer, so the next symbol is granted only if the buffer keeps
  // room for the symbol now granted as well. Bits taken in this cycle stay counted for one more
  // cycle, because a rewind may put them back. The bound is odd because a step that starts on a Y
  // leaves one bit behind for good, and the buffer then holds at most 9 bits.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sym_ready <= 1'b0;
    else
      sym_ready <= config_valid && (buffer_count_next + {2'b00, removed} + (sym_ready ? 4'd2 : 4'd0) <= 4'(BUFFER_ROOM));
  end

  // PUNCTURE POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 3'd0;
      discard  <= 1'b0;
    end else if (load) begin
      position <= start_position;
      discard  <= start_discard;
    end else begin
      if (fire)
        position <= next_position(position, rate);
      if (drop)
        discard <= 1'b0;
    end
  end

  // STEP OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step       <= 1'b0;
      soft_x     <= 3'd0;
      soft_y     <= 3'd0;
      erase_x[0] <= 1'b1;
      erase_y[0] <= 1'b1;
    end else begin
      step <= fire;
      if (fire) begin
        soft_x     <= has_x ? first_bit : 3'd0;
        soft_y     <= has_y ? (has_x ? second_bit : first_bit) : 3'd0;
        erase_x[0] <= !has_x;
        erase_y[0] <= !has_y;
      end
    end
  end

  // LATER PASSES
  // Pass k sees the step of (k-1) * DELAY_STEPS steps ago, so its puncture position is pass 1's
  // less that lag modulo the period.
  for (genvar pass = 1; pass < NUM_PASSES; pass++) begin : gen_lag
    logic [2:0] lag;
    logic [3:0] lag_sum;
    logic [2:0] lag_start;
    logic [2:0] lag_counter;

    assign lag       = lag_position(pass * fec_pkg::DELAY_STEPS, rate);
    assign lag_sum   = {1'b0, start_position} + {1'b0, period_steps(rate)} - {1'b0, lag};
    assign lag_start = (lag_sum >= {1'b0, period_steps(rate)}) ? 3'(lag_sum - {1'b0, period_steps(rate)}) : lag_sum[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        lag_counter <= 3'd0;
      else if (load)
        lag_counter <= lag_start;
      else if (fire)
        lag_counter <= next_position(lag_counter, rate);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        erase_x[pass] <= 1'b1;
        erase_y[pass] <= 1'b1;
      end else if (fire) begin
        erase_x[pass] <= !x_pattern[lag_counter];
        erase_y[pass] <= !y_pattern[lag_counter];
      end
    end
  end

  // CHECKS
  buffer_bound: assert property (@(posedge clk) disable iff (!rst_n) buffer_count <= 4'(BUFFER_ROOM + 2));

endmodule
