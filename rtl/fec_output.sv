// Transport-stream output with parity removal and the DVB-S energy dispersal descrambler.
module fec_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       std,
  input  logic       descramble_enable,
  input  logic       in_byte_step,
  input  logic [7:0] in_byte,
  input  logic [7:0] in_index,
  input  logic [2:0] in_group,
  input  logic       in_framed,
  input  logic       in_decoded,
  input  logic       in_accepted,
  output logic [7:0] ts_data,
  output logic       ts_valid,
  output logic       ts_start,
  output logic       ts_error
);

  localparam int          DVBS_PACKET = 188;
  localparam int          DSS_PACKET  = 130;
  localparam logic [14:0] PRBS_SEED   = 15'h00A9;   // r1 in bit 0
  localparam logic [7:0]  SYNC_BYTE   = 8'h47;

  // PRBS STEPS
  function automatic logic [14:0] prbs_advance(input logic [14:0] state, input int bits);
    logic [14:0] next;
    next = state;
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      next = {next[13:0], next[13] ^ next[14]};
    end
    return next;
  endfunction

  function automatic logic [7:0] prbs_byte(input logic [14:0] state);
    logic [14:0] next;
    logic [7:0]  value;
    next = state;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      value[bit_index] = next[13] ^ next[14];
      next             = {next[13:0], value[bit_index]};
    end
    return value;
  endfunction

  // The register state just after the sync byte of each packet of a group. Loading it at every
  // sync byte from the packet counter gives the same sequence as one reload per group, and it also
  // holds when the stream starts in the middle of a group.
  function automatic logic [7:0][14:0] group_seeds();
    logic [7:0][14:0] seeds;
    seeds[0] = PRBS_SEED;
    for (int packet = 1; packet < 8; packet++) begin
      seeds[packet] = prbs_advance(seeds[packet-1], 8 * DVBS_PACKET);
    end
    return seeds;
  endfunction

  localparam logic [7:0][14:0] GROUP_SEEDS = group_seeds();

  logic [14:0] prbs_state;
  logic        information;
  logic        codeword_start;
  logic        first_codeword;
  logic        streaming;
  logic        emit;
  logic        descramble;
  logic [7:0]  data;

  // BYTE SELECTION
  assign information    = std ? (in_index < 8'(DSS_PACKET)) : (in_index < 8'(DVBS_PACKET));
  assign codeword_start = in_index == 8'd0;
  assign first_codeword = in_framed & in_decoded & codeword_start;
  assign emit           = in_byte_step & in_framed & information & (streaming | first_codeword);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming <= 1'b0;
    end else if (restart) begin
      streaming <= 1'b0;
    end else if (in_byte_step && first_codeword) begin
      streaming <= 1'b1;
    end
  end

  // DESCRAMBLER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prbs_state <= PRBS_SEED;
    end else if (in_byte_step && in_framed && information) begin
      if (codeword_start) begin
        prbs_state <= GROUP_SEEDS[in_group];
      end else begin
        prbs_state <= prbs_advance(prbs_state, 8);
      end
    end
  end

  assign descramble = descramble_enable & ~std;

  always_comb begin
    data = in_byte;
    if (descramble) begin
      data = codeword_start ? SYNC_BYTE : in_byte ^ prbs_byte(prbs_state);
    end
  end

  // TRANSPORT STREAM
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ts_valid <= 1'b0;
      ts_start <= 1'b0;
      ts_error <= 1'b0;
      ts_data  <= '0;
    end else begin
      ts_valid <= emit;
      ts_start <= emit & codeword_start;
      ts_error <= emit & ~(in_decoded & in_accepted);
      if (emit) begin
        ts_data <= data;
      end
    end
  end

endmodule
