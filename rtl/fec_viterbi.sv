// Viterbi decoder of one pass: 64-state trellis with pinning, register exchange and block traceback.
module fec_viterbi (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       active,
  input  logic       restart,
  input  logic       step,
  input  logic [2:0] soft_x,
  input  logic [2:0] soft_y,
  input  logic       erase_x,
  input  logic       erase_y,
  input  logic       pin_valid,
  input  logic       pin_bit,
  output logic       dec_bit,
  output logic       dec_valid,
  output logic [9:0] metric0
);

  import fec_pkg::*;

  // Groups are counted by the group whose survivor words are being written, so group 0 is written in
  // steps 9 to 16 after a restart. The first traceback starts at the end of group 27 and each later one
  // twelve groups on. The oldest bit of a block is decided 6 steps into its first group and must sit in
  // dec_bit one step before it is consumed, so blocks load at step VITERBI_LATENCY - 7 (313, phase 1 of
  // write group 38) and the first real decision leaves at step 319.
  localparam int BLOCK_GROUPS = DECODE_BLOCK / 8;
  localparam int FIRST_END    = (TRACEBACK_DEPTH + DECODE_BLOCK) / 8 - 1;
  localparam int LOAD_STEP    = VITERBI_LATENCY - 7;
  localparam int VALID_STEP   = VITERBI_LATENCY - 1;

  localparam logic [3:0] START_INDEX = 4'(FIRST_END % BLOCK_GROUPS);
  localparam logic [3:0] LOAD_INDEX  = 4'(((LOAD_STEP - 9) / 8) % BLOCK_GROUPS);
  localparam logic [3:0] VALID_INDEX = 4'(((VALID_STEP - 9) / 8) % BLOCK_GROUPS);
  localparam logic [2:0] LOAD_PHASE  = 3'(LOAD_STEP % 8);
  localparam logic [2:0] VALID_PHASE = 3'(VALID_STEP % 8);
  localparam logic [5:0] FIRST_GROUP = 6'(FIRST_END);

  logic        step_clk;
  logic        hold_clk;
  logic        step_taken;

  logic [3:0]  branch_metric [4];
  logic [4:0]  branch_lead [4];
  logic        pin_low;
  logic        pin_high;
  logic [9:0]  metric [64];
  logic [7:0]  segment [64];

  logic [2:0]  phase;
  logic [5:0]  write_group;
  logic [1:0]  block_part;    // groups of four within the decode block
  logic [3:0]  block_index;
  logic        writing;
  logic        primed;

  logic [63:0] held [1:7];
  logic [63:0] exchange_word [8];
  logic [2:0]  word_index;
  logic        write_enable;
  logic        write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  logic        traceback_start;
  logic        read_a;
  logic        read_b;
  logic [7:0]  read_address;
  logic        write_a;
  logic        write_b;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;
  logic [95:0] block;
  logic        traceback_idle;

  logic        load;
  logic        valid_next;
  logic [94:0] pending;

  assign step_taken = step && active && !restart;

  // CLOCK GATES
  fec_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (active && (step || restart)),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  fec_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (step_taken && phase == 3'd1),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  // BRANCH METRICS
  function automatic logic [2:0] cost(input logic [2:0] value, input logic code_bit, input logic erased);
    if (erased) begin
      return 3'd0;
    end
    return code_bit ? ~value : value;
  endfunction

  // Cost of a code bit minus the cost of its complement, 2 * cost - 7, or 0 when erased
  function automatic logic [3:0] lead(input logic [2:0] value, input logic code_bit, input logic erased);
    logic [2:0] bit_cost;
    if (erased) begin
      return 4'd0;
    end
    bit_cost = code_bit ? ~value : value;
    return {~bit_cost[2], bit_cost[1:0], 1'b1};
  endfunction

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        branch_metric[i] <= '0;
        branch_lead[i]   <= '0;
      end
      pin_low  <= 1'b0;
      pin_high <= 1'b0;
    end else if (restart) begin
      for (int i = 0; i < 4; i++) begin
        branch_metric[i] <= '0;
        branch_lead[i]   <= '0;
      end
      pin_low  <= 1'b0;
      pin_high <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        branch_metric[i] <= 4'(cost(soft_x, i[1], erase_x)) + 4'(cost(soft_y, i[0], erase_y));
        branch_lead[i]   <= 5'(signed'(lead(soft_x, i[1], erase_x))) + 5'(signed'(lead(soft_y, i[0], erase_y)));
      end
      pin_low  <= pin_valid && pin_bit;
      pin_high <= pin_valid && !pin_bit;
    end
  end

  // ADD COMPARE SELECT
  for (genvar j = 0; j < 32; j++) begin : gen_butterfly
    localparam int CODE_X = ((j >> 4) ^ (j >> 3) ^ (j >> 2)) & 1;
    localparam int CODE_Y = ((j >> 3) ^ (j >> 2) ^ j) & 1;
    localparam int CODE   = 2 * CODE_X + CODE_Y;

    fec_viterbi_butterfly u_butterfly (
      .clk          (step_clk),
      .rst_n        (rst_n),
      .restart      (restart),
      .metric_even  (metric[2 * j]),
      .metric_odd   (metric[2 * j + 1]),
      .branch_even  (branch_metric[CODE]),
      .branch_odd   (branch_metric[3 - CODE]),
      .branch_lead  (branch_lead[CODE]),
      .pin_low      (pin_low),
      .pin_high     (pin_high),
      .segment_even (segment[2 * j]),
      .segment_odd  (segment[2 * j + 1]),
      .metric_low   (metric[j]),
      .metric_high  (metric[j + 32]),
      .segment_low  (segment[j]),
      .segment_high (segment[j + 32])
    );
  end

  assign metric0 = metric[0];

  // STEP COUNTERS
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase       <= '0;
      write_group <= 6'd62;
      block_part  <= 2'd2;
      writing     <= 1'b0;
      primed      <= 1'b0;
    end else if (restart) begin
      // two groups before group 0
      phase       <= '0;
      write_group <= 6'd62;
      block_part  <= 2'd2;
      writing     <= 1'b0;
      primed      <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      if (phase == 3'd0) begin
        write_group <= write_group + 6'd1;
        if (write_group[1:0] == 2'd3) begin
          block_part <= (block_part == 2'd2) ? 2'd0 : block_part + 2'd1;
        end
        if (write_group == 6'd63) begin
          writing <= 1'b1;
        end
      end
      if (phase == 3'd1 && block_index == START_INDEX && write_group == FIRST_GROUP) begin
        primed <= 1'b1;
      end
    end
  end

  assign block_index = {block_part, write_group[1:0]};

  // SURVIVOR WRITES
  // Word 0 goes to the bank straight from the exchange, the other seven wait in the hold registers.
  for (genvar w = 0; w < 8; w++) begin : gen_word
    for (genvar k = 0; k < 8; k++) begin : gen_state
      assign exchange_word[w][8 * k +: 8] = segment[8 * w + k];
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 1; w < 8; w++) begin
        held[w] <= '0;
      end
    end else begin
      for (int w = 1; w < 8; w++) begin
        held[w] <= exchange_word[w];
      end
    end
  end

  assign word_index    = phase - 3'd1;
  assign write_enable  = step_taken && writing;
  assign write_bank    = word_index[0];
  assign write_address = {write_group, word_index[2:1]};

  always_comb begin
    case (word_index)
      3'd1:    write_data = held[1];
      3'd2:    write_data = held[2];
      3'd3:    write_data = held[3];
      3'd4:    write_data = held[4];
      3'd5:    write_data = held[5];
      3'd6:    write_data = held[6];
      3'd7:    write_data = held[7];
      default: write_data = exchange_word[0];
    endcase
  end

  // SURVIVOR BANKS
  assign write_a = write_enable && !write_bank;
  assign write_b = write_enable && write_bank;

  sram_256x64 u_bank_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (write_a || read_a),
    .write     (write_a),
    .addr      (write_a ? write_address : read_address),
    .wdata     (write_data),
    .wmask     ('1),
    .rdata     (rdata_a)
  );

  sram_256x64 u_bank_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (write_b || read_b),
    .write     (write_b),
    .addr      (write_b ? write_address : read_address),
    .wdata     (write_data),
    .wmask     ('1),
    .rdata     (rdata_b)
  );

  // TRACEBACK
  assign traceback_start = step_taken && phase == 3'd1 && block_index == START_INDEX
                        && (primed || write_group == FIRST_GROUP);

  fec_viterbi_traceback u_traceback (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (restart),
    .test_mode    (test_mode),
    .start        (traceback_start),
    .start_group  (write_group),
    .write_enable (write_enable),
    .write_bank   (write_bank),
    .rdata_a      (rdata_a),
    .rdata_b      (rdata_b),
    .read_a       (read_a),
    .read_b       (read_b),
    .read_address (read_address),
    .block        (block),
    .idle         (traceback_idle)
  );

  // DECISION OUTPUT
  // Decisions from before the restart leave as 0 because dec_valid gates every bit.
  assign load       = primed && phase == LOAD_PHASE && block_index == LOAD_INDEX;
  assign valid_next = dec_valid || (primed && phase == VALID_PHASE && block_index == VALID_INDEX);

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_bit   <= 1'b0;
      dec_valid <= 1'b0;
      pending   <= '0;
    end else if (restart) begin
      dec_bit   <= 1'b0;
      dec_valid <= 1'b0;
    end else begin
      dec_bit   <= (load ? block[95] : pending[94]) && valid_next;
      dec_valid <= valid_next;
      pending   <= load ? block[94:0] : {pending[93:0], 1'b0};
    end
  end

  block_ready : assert property (@(posedge clk) disable iff (!rst_n) (step_taken && load) |-> traceback_idle)
    else $error("decoded block not ready when its first decision is due");

endmodule
