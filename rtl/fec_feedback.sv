// Feedback from one pass to the next: reinterleaver, pin stream, erasure reference and encoder copy.
module fec_feedback
  import fec_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       restart,
  input  logic       step,
  input  logic       active,
  input  logic       std,
  input  logic [7:0] dss_sync,
  input  logic       in_byte_step,
  input  logic [7:0] in_byte,
  input  logic [7:0] in_index,
  input  logic [2:0] in_group,
  input  logic [3:0] in_branch,
  input  logic       in_framed,
  input  logic       in_decoded,
  input  logic       in_accepted,
  input  logic [2:0] next_soft_x,
  input  logic [2:0] next_soft_y,
  input  logic       next_erase_x,
  input  logic       next_erase_y,
  input  logic       next_in_valid,
  output logic       pin_valid,
  output logic       pin_bit,
  output logic       ref_valid,
  output logic       ref_pinned,
  output logic [7:0] ref_byte,
  output logic [1:0] bit_errors
);

  localparam int REFERENCE_STAGES = ERASURE_DELAY - 1;   // behind the serializer input register

  logic       step_clk;
  logic       byte_clk;
  logic       byte_step;
  logic       step_taken;

  // entry formed from the pass output
  logic       sync_position;
  logic [7:0] sync_value;
  logic [7:0] entry_byte;
  logic       entry_pinned;

  // reinterleaver state
  logic [7:0] held_byte;
  logic       held_pinned;
  logic [3:0] held_branch;
  logic       held_written;
  logic [3:0] last_branch;
  logic       in_order;
  logic [4:0] cell_phase;                  // commutator turns modulo the cell length
  logic [3:0] cell_turn [1:11];            // cell index within each branch
  logic [7:0] fill_phase;
  logic [3:0] fill_branches;               // highest branch whose whole ring was written since the fill restarted
  logic       entry_written;

  // memory port
  logic       read_due;
  logic       read_wait;
  logic       write_due;
  logic [8:0] region_base;
  logic [3:0] turn;
  logic [8:0] addr;
  logic [1:0] slot;
  logic [31:0] wmask;
  logic [31:0] rdata;
  logic [8:0] read_entry;

  // serializer and reference
  logic [7:0] serial_byte;
  logic       serial_pinned;
  logic       serial_unflagged;
  logic [7:0] pin_shift;
  logic [7:0] pin_known;
  logic [2:0] bit_phase;
  logic [8:0] reference [REFERENCE_STAGES];
  logic [5:0] reference_count;

  // encoder copy
  logic [5:0] encoder;                     // u(t-1) in bit 5 .. u(t-6) in bit 0
  logic [5:0] encoder_known;
  logic       code_x;
  logic       code_y;
  logic       all_known;
  logic       error_x;
  logic       error_y;

  // CLOCK GATES
  fec_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (active & (step | restart)),
    .test_enable (test_mode),
    .gated_clk   (step_clk)
  );

  fec_clock_gate u_byte_gate (
    .clk         (clk),
    .enable      (active & in_byte_step),
    .test_enable (test_mode),
    .gated_clk   (byte_clk)
  );

  assign byte_step  = in_byte_step & ~restart;
  assign step_taken = step & ~restart;

  // ENTRY
  assign sync_position = in_framed & (in_index == 8'd0);
  assign entry_pinned  = sync_position | (in_framed & in_decoded & in_accepted);

  always_comb begin
    if (std) begin
      sync_value = dss_sync;
    end else if (in_group == 3'd0) begin
      sync_value = 8'hB8;
    end else begin
      sync_value = 8'h47;
    end
  end

  assign entry_byte = sync_position ? sync_value : in_byte;

  // COMMUTATOR AND FILL
  // A branch out of order (framing realigned before lock) restarts the fill count, so a word that
  // was never written is not read as a live entry.
  assign in_order      = in_branch == ((last_branch == 4'd11) ? 4'd0 : last_branch + 4'd1);
  assign entry_written = in_order ? (in_branch <= fill_branches) : (in_branch == 4'd0);

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_branch   <= 4'd11;
      fill_phase    <= '0;
      fill_branches <= '0;
      held_byte     <= '0;
      held_pinned   <= 1'b0;
      held_branch   <= '0;
      held_written  <= 1'b0;
    end else if (restart) begin
      last_branch   <= 4'd11;
      fill_phase    <= '0;
      fill_branches <= '0;
      held_written  <= 1'b0;
    end else if (byte_step) begin
      last_branch  <= in_branch;
      held_byte    <= entry_byte;
      held_pinned  <= entry_pinned;
      held_branch  <= in_branch;
      held_written <= entry_written;
      if (!in_order) begin
        fill_phase    <= 8'd1;
        fill_branches <= '0;
      end else if (fill_phase == 8'(INTERLEAVE_DEPTH * INTERLEAVE_CELL - 1)) begin
        fill_phase <= '0;
        if (fill_branches != 4'(INTERLEAVE_DEPTH - 1)) begin
          fill_branches <= fill_branches + 4'd1;
        end
      end else begin
        fill_phase <= fill_phase + 8'd1;
      end
    end
  end

  // Branch j is a ring of 17 * j entries. Its position is the commutator turn modulo 17 * j, kept
  // as the turn modulo 17 and, per branch, the count of whole 17-turn laps modulo j.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_phase <= '0;
      for (int branch = 1; branch <= 11; branch++) begin
        cell_turn[branch] <= '0;
      end
    end else if (restart) begin
      cell_phase <= '0;
      for (int branch = 1; branch <= 11; branch++) begin
        cell_turn[branch] <= '0;
      end
    end else if (byte_step && in_branch == 4'd0) begin
      if (cell_phase == 5'(INTERLEAVE_CELL - 1)) begin
        cell_phase <= '0;
        for (int branch = 1; branch <= 11; branch++) begin
          cell_turn[branch] <= (cell_turn[branch] == 4'(branch - 1)) ? 4'd0 : cell_turn[branch] + 4'd1;
        end
      end else begin
        cell_phase <= cell_phase + 5'd1;
      end
    end
  end

  // MEMORY LAYOUT
  // Branches 3g, 3g+1 and 3g+2 share the words of region g, one 9-bit slot each, so an entry is
  // addressed without a division by three.
  always_comb begin
    case (held_branch)
      4'd0, 4'd1, 4'd2:   region_base = 9'd0;
      4'd3, 4'd4, 4'd5:   region_base = 9'd34;
      4'd6, 4'd7, 4'd8:   region_base = 9'd119;
      default:            region_base = 9'd255;
    endcase
    case (held_branch)
      4'd0, 4'd3, 4'd6, 4'd9:   slot = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10:  slot = 2'd1;
      default:                  slot = 2'd2;
    endcase
  end

  always_comb begin
    turn = '0;
    for (int branch = 1; branch <= 11; branch++) begin
      if (held_branch == 4'(branch)) begin
        turn = cell_turn[branch];
      end
    end
  end

  assign addr  = region_base + {1'b0, turn, 4'd0} + {5'd0, turn} + {4'd0, cell_phase};
  assign wmask = {5'd0, (slot == 2'd2) ? 9'h1FF : 9'h000, (slot == 2'd1) ? 9'h1FF : 9'h000,
                  (slot == 2'd0) ? 9'h1FF : 9'h000};

  // MEMORY SCHEDULE
  // The old entry is read one cycle after the byte step and the new one written two cycles later,
  // at the same address. Byte steps are at least eight clocks apart. A restart drops the pending
  // accesses, because a byte step may follow it at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_due  <= 1'b0;
      read_wait <= 1'b0;
      write_due <= 1'b0;
    end else if (restart) begin
      read_due  <= 1'b0;
      read_wait <= 1'b0;
      write_due <= 1'b0;
    end else begin
      read_due  <= active & byte_step & (in_branch != 4'd0);
      read_wait <= read_due;
      write_due <= read_wait;
    end
  end

  sram_512x32 u_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (read_due | write_due),
    .write     (write_due),
    .addr      (addr),
    .wdata     ({5'd0, {3{held_pinned, held_byte}}}),
    .wmask     (wmask),
    .rdata     (rdata)
  );

  always_comb begin
    case (slot)
      2'd0:    read_entry = rdata[8:0];
      2'd1:    read_entry = rdata[17:9];
      default: read_entry = rdata[26:18];
    endcase
  end

  // SERIALIZER INPUT
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      serial_byte      <= '0;
      serial_pinned    <= 1'b0;
      serial_unflagged <= 1'b1;
    end else if (restart) begin
      serial_byte      <= '0;
      serial_pinned    <= 1'b0;
      serial_unflagged <= 1'b1;
    end else if (byte_step) begin
      if (!held_written) begin
        serial_byte      <= '0;
        serial_pinned    <= 1'b0;
        serial_unflagged <= 1'b1;
      end else if (held_branch == 4'd0) begin
        serial_byte      <= held_byte;
        serial_pinned    <= held_pinned;
        serial_unflagged <= held_pinned;
      end else begin
        serial_byte      <= read_entry[7:0];
        serial_pinned    <= read_entry[8];
        serial_unflagged <= read_entry[8];
      end
    end
  end

  // PIN STREAM
  // The byte moves into the shift register on the seventh step after the byte step, so that its
  // first bit is taken with the eighth.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_phase <= '0;
      pin_shift <= '0;
      pin_known <= '0;
    end else if (restart) begin
      bit_phase <= '0;
      pin_known <= '0;
    end else if (byte_step) begin
      bit_phase <= 3'd1;
      pin_shift <= {pin_shift[6:0], 1'b0};
      pin_known <= {pin_known[6:0], 1'b0};
    end else if (bit_phase == 3'd7) begin
      bit_phase <= '0;
      pin_shift <= serial_byte;
      pin_known <= {8{serial_pinned}};
    end else begin
      if (bit_phase != 3'd0) begin
        bit_phase <= bit_phase + 3'd1;
      end
      pin_shift <= {pin_shift[6:0], 1'b0};
      pin_known <= {pin_known[6:0], 1'b0};
    end
  end

  assign pin_bit   = pin_shift[7];
  assign pin_valid = pin_known[7];

  // ERASURE REFERENCE
  always_ff @(posedge byte_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < REFERENCE_STAGES; stage++) begin
        reference[stage] <= '0;
      end
    end else begin
      reference[0] <= {serial_unflagged, serial_byte};
      for (int stage = 1; stage < REFERENCE_STAGES; stage++) begin
        reference[stage] <= reference[stage - 1];
      end
    end
  end

  // An entry that was never written leaves as pinned, which raises no erasure flag either
  assign ref_pinned = reference[REFERENCE_STAGES - 1][8];
  assign ref_byte   = reference[REFERENCE_STAGES - 1][7:0];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_count <= '0;
      ref_valid       <= 1'b0;
    end else if (restart) begin
      reference_count <= '0;
      ref_valid       <= 1'b0;
    end else if (byte_step) begin
      if (reference_count != 6'(REFERENCE_STAGES)) begin
        reference_count <= reference_count + 6'd1;
      end else begin
        ref_valid <= 1'b1;
      end
    end
  end

  // ENCODER COPY
  assign code_x    = pin_bit ^ encoder[5] ^ encoder[4] ^ encoder[3] ^ encoder[0];
  assign code_y    = pin_bit ^ encoder[4] ^ encoder[3] ^ encoder[1] ^ encoder[0];
  assign all_known = pin_valid & (&encoder_known) & next_in_valid;
  assign error_x   = all_known & ~next_erase_x & (code_x != next_soft_x[2]);
  assign error_y   = all_known & ~next_erase_y & (code_y != next_soft_y[2]);

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      encoder       <= '0;
      encoder_known <= '0;
    end else if (restart) begin
      encoder_known <= '0;
    end else begin
      encoder       <= {pin_bit, encoder[5:1]};
      encoder_known <= {pin_valid, encoder_known[5:1]};
    end
  end

  // One clock after the step it counts, zero otherwise
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_errors <= '0;
    end else if (active && step_taken) begin
      bit_errors <= {1'b0, error_x} + {1'b0, error_y};
    end else begin
      bit_errors <= '0;
    end
  end

endmodule
