// Byte steps, commutator branch and codeword framing of one pass, derived from node-sync framing.
module fec_pass_framing
  import fec_pkg::*;
#(
  parameter int PASS = 1
) (
  input  logic        clk,                  // gated with active and step
  input  logic        rst_n,
  input  logic        active,
  input  logic        restart,
  input  logic        step,
  input  logic        std,
  input  logic        fr_locked,
  input  logic [10:0] fr_byte,
  input  logic [2:0]  fr_bit,
  output logic        byte_step,
  output logic [3:0]  branch,               // of the byte the deinterleaver takes
  output logic        codeword_start,       // the Reed-Solomon input byte starts a codeword
  output logic        codeword_decode,
  output logic [7:0]  out_index,            // of the Reed-Solomon output byte
  output logic [2:0]  out_group,
  output logic [3:0]  out_branch,
  output logic        framed,
  output logic        framed_long           // framed for at least one Reed-Solomon latency
);

  // Labels of the pass, relative to the channel byte that node sync names at pass-1 timing. The
  // deinterleaver takes byte x, and the Reed-Solomon output byte is y = x - 2653 in interleaver-input
  // order, because deinterleaving gives y = x - 2244 one byte period late and the decoder adds 408.
  localparam int OUTPUT_LAG  = INTERLEAVE_BYTES + 1 + RS_LATENCY;
  localparam int DECODE_WAIT = INTERLEAVE_BYTES + 1;
  localparam int LOCK_DELAY  = (PASS - 1) * DELAY_STEPS;

  localparam logic [10:0] DVBS_FRAME       = 11'(DVBS_SUPERFRAME);
  localparam logic [10:0] DSS_FRAME        = 11'(DSS_SUPERFRAME);
  localparam logic [10:0] DVBS_BYTE_OFFSET = 11'(((PASS - 1) * DELAY_BYTES) % DVBS_SUPERFRAME);
  localparam logic [10:0] DSS_BYTE_OFFSET  = 11'(((PASS - 1) * DELAY_BYTES) % DSS_SUPERFRAME);
  localparam logic [10:0] DVBS_OUT_OFFSET  = 11'(((PASS - 1) * DELAY_BYTES + OUTPUT_LAG) % DVBS_SUPERFRAME);
  localparam logic [10:0] DSS_OUT_OFFSET   = 11'(((PASS - 1) * DELAY_BYTES + OUTPUT_LAG) % DSS_SUPERFRAME);
  localparam logic [7:0]  DVBS_START_INDEX = 8'((DVBS_CODEWORD - RS_LATENCY % DVBS_CODEWORD) % DVBS_CODEWORD);
  localparam logic [7:0]  DSS_START_INDEX  = 8'((DSS_CODEWORD - RS_LATENCY % DSS_CODEWORD) % DSS_CODEWORD);

  logic [2:0]  since_byte;                  // steps since the last byte step, held at 7
  logic        pass_locked;
  logic        first_bit;
  logic [10:0] label;
  logic        label_framed;
  logic [10:0] channel_index;
  logic [10:0] output_index;
  logic        channel_framed;
  logic [10:0] remainder_4;
  logic [10:0] remainder_2;
  logic        quotient_4;
  logic        quotient_2;
  logic [11:0] decode_count;
  logic [10:0] byte_offset;
  logic [10:0] out_offset;
  logic [10:0] byte_complement;
  logic [10:0] out_complement;
  logic [10:0] codeword_4;
  logic [10:0] codeword_2;
  logic [10:0] codeword_1;

  assign byte_offset     = std ? DSS_BYTE_OFFSET : DVBS_BYTE_OFFSET;
  assign out_offset      = std ? DSS_OUT_OFFSET : DVBS_OUT_OFFSET;
  assign byte_complement = std ? DSS_FRAME - DSS_BYTE_OFFSET : DVBS_FRAME - DVBS_BYTE_OFFSET;
  assign out_complement  = std ? DSS_FRAME - DSS_OUT_OFFSET : DVBS_FRAME - DVBS_OUT_OFFSET;
  assign codeword_4  = std ? 11'(4 * DSS_CODEWORD) : 11'(4 * DVBS_CODEWORD);
  assign codeword_2  = std ? 11'(2 * DSS_CODEWORD) : 11'(2 * DVBS_CODEWORD);
  assign codeword_1  = std ? 11'(DSS_CODEWORD) : 11'(DVBS_CODEWORD);

  // Both differences are formed at once, and the compare only selects, to keep one carry chain deep
  function automatic logic [10:0] wrap_subtract(input logic [10:0] value, input logic [10:0] offset,
                                                input logic [10:0] complement);
    return (value >= offset) ? value - offset : value + complement;
  endfunction

  // Base-4 digits sum to the value modulo 3
  function automatic logic [3:0] modulo_12(input logic [10:0] value);
    logic [3:0] digits;
    logic [2:0] folded;
    logic [1:0] residue;
    digits = {2'd0, value[3:2]} + {2'd0, value[5:4]} + {2'd0, value[7:6]} + {2'd0, value[9:8]} + {3'd0, value[10]};
    folded = {1'b0, digits[1:0]} + {1'b0, digits[3:2]};
    case (folded)
      3'd0, 3'd3, 3'd6: residue = 2'd0;
      3'd1, 3'd4:       residue = 2'd1;
      default:          residue = 2'd2;
    endcase
    return {residue, value[1:0]};
  endfunction

  // BYTE STEPS
  // A byte step needs eight steps since the last one. Node sync realigns its bit count when it takes
  // a candidate, and a shorter byte would put memory accesses in consecutive cycles.
  assign first_bit = step & ~restart & (fr_bit == 3'd0);
  assign byte_step = active & first_bit & (since_byte == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_byte <= 3'd7;
    end else if (restart) begin
      since_byte <= 3'd7;
    end else if (byte_step) begin
      since_byte <= 3'd0;
    end else if (since_byte != 3'd7) begin
      since_byte <= since_byte + 3'd1;
    end
  end

  // PASS LOCK
  if (PASS == 1) begin : gen_first_pass
    assign pass_locked = fr_locked;
  end else begin : gen_later_pass
    logic [15:0] lock_count;
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lock_count <= '0;
      end else if (restart || !fr_locked) begin
        lock_count <= '0;
      end else if (lock_count != 16'(LOCK_DELAY)) begin
        lock_count <= lock_count + 16'd1;
      end
    end
    assign pass_locked = fr_locked & (lock_count == 16'(LOCK_DELAY));
  end

  // LABELS
  // The label is taken with the first bit of a byte and then settles through four step-enabled
  // stages, well before the byte step eight steps later that uses it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label        <= '0;
      label_framed <= 1'b0;
    end else if (restart) begin
      label        <= '0;
      label_framed <= 1'b0;
    end else if (first_bit) begin
      label        <= fr_byte;
      label_framed <= pass_locked;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_index <= '0;
      output_index  <= '0;
      branch        <= '0;
      quotient_4    <= 1'b0;
      remainder_4   <= '0;
      quotient_2    <= 1'b0;
      remainder_2   <= '0;
      out_branch    <= '0;
      out_index     <= '0;
      out_group     <= '0;
    end else begin
      channel_index <= wrap_subtract(label, byte_offset, byte_complement);
      output_index  <= wrap_subtract(label, out_offset, out_complement);

      branch      <= modulo_12(channel_index);
      quotient_4  <= output_index >= codeword_4;
      remainder_4 <= (output_index >= codeword_4) ? output_index - codeword_4 : output_index;

      quotient_2  <= remainder_4 >= codeword_2;
      remainder_2 <= (remainder_4 >= codeword_2) ? remainder_4 - codeword_2 : remainder_4;
      out_branch  <= (branch == 4'd0) ? 4'd11 : branch - 4'd1;

      out_group <= {quotient_4, quotient_2, remainder_2 >= codeword_1};
      out_index <= 8'((remainder_2 >= codeword_1) ? remainder_2 - codeword_1 : remainder_2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_framed <= 1'b0;
      framed         <= 1'b0;
    end else if (restart) begin
      channel_framed <= 1'b0;
      framed         <= 1'b0;
    end else begin
      channel_framed <= label_framed;
      framed         <= channel_framed;
    end
  end

  // CODEWORDS
  // The Reed-Solomon input byte y + 408 starts a codeword where the output byte has index -408
  // modulo n. A codeword is decoded when its first byte comes 2245 byte periods or more after the
  // deinterleaver took its first framed byte, so all of it came through a filled deinterleaver.
  assign codeword_start  = framed & (out_index == (std ? DSS_START_INDEX : DVBS_START_INDEX));
  assign codeword_decode = framed & (decode_count == 12'(DECODE_WAIT));
  assign framed_long     = framed & (decode_count >= 12'(RS_LATENCY));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_count <= '0;
    end else if (restart) begin
      decode_count <= '0;
    end else if (byte_step) begin
      if (!framed) begin
        decode_count <= '0;
      end else if (decode_count != 12'(DECODE_WAIT)) begin
        decode_count <= decode_count + 12'd1;
      end
    end
  end

endmodule
