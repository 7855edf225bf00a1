// Block traceback through the two survivor banks, eight steps a read.
module fec_viterbi_traceback (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        test_mode,
  input  logic        start,          // word 0 of start_group is written at this edge
  input  logic [5:0]  start_group,
  input  logic        write_enable,   // a survivor word is written in this cycle
  input  logic        write_bank,
  input  logic [63:0] rdata_a,
  input  logic [63:0] rdata_b,
  output logic        read_a,
  output logic        read_b,
  output logic [7:0]  read_address,
  output logic [95:0] block,          // decoded bits, oldest in bit 95
  output logic        idle
);

  localparam int CONVERGENCE_READS = fec_pkg::TRACEBACK_DEPTH / 8;
  localparam int BLOCK_READS       = fec_pkg::DECODE_BLOCK / 8;
  localparam int LAST_READ         = CONVERGENCE_READS + BLOCK_READS - 1;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,     // read from the registered state
    WAIT,      // read in flight
    DATA       // read data at the bank pins
  } mode_t;

  mode_t      mode;
  logic [4:0] count;        // reads completed
  logic [5:0] state;        // state at the end of group
  logic [5:0] group;
  logic [63:0] word;
  logic [7:0] segment;
  logic [5:0] next_state;
  logic [5:0] issue_state;
  logic [5:0] issue_group;
  logic       last;
  logic       wanted;
  logic       blocked;
  logic       issue;
  logic       capture;
  logic       block_clk;

  // SEGMENT OF THE STATE READ
  assign word       = state[3] ? rdata_b : rdata_a;
  assign segment    = word[8 * state[2:0] +: 8];
  assign next_state = {segment[2], segment[3], segment[4], segment[5], segment[6], segment[7]};
  assign last       = (count == 5'(LAST_READ));

  // READ REQUEST
  // A read that meets a write to its bank waits one cycle. Writes alternate between the banks,
  // so the retry always finds its bank free.
  assign issue_state  = (mode == DATA) ? next_state : state;
  assign issue_group  = (mode == DATA) ? group - 6'd1 : group;
  assign wanted       = (mode == ISSUE) || (mode == DATA && !last);
  assign blocked      = write_enable && (write_bank == issue_state[3]);
  assign issue        = wanted && !blocked;
  assign read_a       = issue && !issue_state[3];
  assign read_b       = issue && issue_state[3];
  assign read_address = {issue_group, issue_state[5:4]};

  assign idle = (mode == IDLE);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode  <= IDLE;
      count <= '0;
      state <= '0;
      group <= '0;
    end else if (restart) begin
      mode <= IDLE;
    end else begin
      case (mode)
        IDLE: begin
          if (start) begin
            mode  <= ISSUE;
            count <= '0;
            state <= '0;
            group <= start_group;
          end
        end
        ISSUE: begin
          if (issue) begin
            mode <= WAIT;
          end
        end
        WAIT: begin
          mode <= DATA;
        end
        DATA: begin
          count <= count + 5'd1;
          state <= next_state;
          group <= group - 6'd1;
          if (last) begin
            mode <= IDLE;
          end else if (issue) begin
            mode <= WAIT;
          end else begin
            mode <= ISSUE;
          end
        end
        default: begin
          mode <= IDLE;
        end
      endcase
    end
  end

  // DECODED BLOCK
  // Groups arrive newest first and shift down, so the oldest group ends in the top byte.
  assign capture = (mode == DATA) && (count >= 5'(CONVERGENCE_READS));

  fec_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
    end else begin
      block <= {segment, block[95:8]};
    end
  end

  // BUDGET CHECKS
  overrun : assert property (@(posedge clk) disable iff (!rst_n) (start && !restart) |-> idle)
    else $error("traceback overrun: a block was due before the previous traceback ended");

  retry_free : assert property (@(posedge clk) disable iff (!rst_n) (mode == ISSUE) |-> !blocked)
    else $error("traceback retry met a write to its bank");

endmodule
