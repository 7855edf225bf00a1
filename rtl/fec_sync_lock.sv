// Sync byte hunt, superframe phase scoring, lock and framing of pass 1's decisions.
module fec_sync_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        enable,
  input  logic        std,
  input  logic [7:0]  dss_sync,
  input  logic [3:0]  lock_count,
  input  logic [3:0]  loss_count,
  input  logic        step,
  input  logic        dec_bit,
  input  logic        dec_valid,
  input  logic        dwell_last,         // this step is the dwell's last
  input  logic        codeword_valid,     // first byte of a decoded pass 1 codeword, on a step
  input  logic        codeword_accepted,
  output logic        locked,
  output logic [10:0] frame_byte,
  output logic [2:0]  frame_bit,
  output logic [2:0]  superframe_phase,
  output logic        polarity_request,
  output logic        loss_request
);

  typedef enum logic [2:0] {
    IDLE,
    HUNT,
    VERIFY,
    LOCK,
    SKIP,
    HOLD
  } state_t;

  state_t state;

  // DECISION BYTE
  logic [6:0] shift;
  logic [2:0] shift_fill;
  logic [7:0] received_byte;
  logic [7:0] sync_word;
  logic       byte_full;
  logic       is_sync;
  logic       is_inverse;

  assign received_byte = {shift, dec_bit};
  assign sync_word     = std ? dss_sync : 8'h47;
  assign is_sync       = received_byte == sync_word;
  assign is_inverse    = received_byte == ~sync_word;
  assign byte_full     = dec_valid && (shift_fill == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift      <= 7'd0;
      shift_fill <= 3'd0;
    end else if (restart) begin
      shift      <= 7'd0;
      shift_fill <= 3'd0;
    end else if (step && dec_valid) begin
      shift <= received_byte[6:0];
      if (shift_fill != 3'd7)
        shift_fill <= shift_fill + 3'd1;
    end
  end

  // SLOT TABLE
  // Bytes are counted from the candidate. A slot is a byte that at least one phase predicts as sync.
  logic [10:0] byte_index;
  logic [10:0] last_index;
  logic        slot_valid;
  logic [2:0]  slot_packet;
  logic [5:0]  slot_mask;
  logic        slot_last;
  logic        slot_valid_next;
  logic [2:0]  slot_packet_next;
  logic [5:0]  slot_mask_next;

  assign last_index = std ? 11'(fec_pkg::DSS_SUPERFRAME - 1) : 11'(fec_pkg::DVBS_SUPERFRAME - 1);

  always_comb begin
    slot_valid_next  = 1'b1;
    slot_packet_next = 3'd0;
    slot_mask_next   = 6'b000000;
    if (!std) begin
      case (byte_index)
        11'd0:    slot_packet_next = 3'd0;
        11'd204:  slot_packet_next = 3'd1;
        11'd408:  slot_packet_next = 3'd2;
        11'd612:  slot_packet_next = 3'd3;
        11'd816:  slot_packet_next = 3'd4;
        11'd1020: slot_packet_next = 3'd5;
        11'd1224: slot_packet_next = 3'd6;
        11'd1428: slot_packet_next = 3'd7;
        default:  slot_valid_next  = 1'b0;
      endcase
    end else begin
      // Phase phi predicts 554 * (k - phi) mod 876 for k = 0..5, bit phi of the mask.
      case (byte_index)
        11'd0:   slot_mask_next  = 6'b111111;
        11'd554: slot_mask_next  = 6'b011111;
        11'd232: slot_mask_next  = 6'b001111;
        11'd786: slot_mask_next  = 6'b000111;
        11'd464: slot_mask_next  = 6'b000011;
        11'd142: slot_mask_next  = 6'b000001;
        11'd322: slot_mask_next  = 6'b111110;
        11'd644: slot_mask_next  = 6'b111100;
        11'd90:  slot_mask_next  = 6'b111000;
        11'd412: slot_mask_next  = 6'b110000;
        11'd734: slot_mask_next  = 6'b100000;
        default: slot_valid_next = 1'b0;
      endcase
    end
  end

  // The byte index moves at most once in eight steps, so the table is read a clock later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= 1'b0;
      slot_packet <= 3'd0;
      slot_mask   <= 6'd0;
      slot_last   <= 1'b0;
    end else begin
      slot_valid  <= slot_valid_next;
      slot_packet <= slot_packet_next;
      slot_mask   <= slot_mask_next;
      slot_last   <= byte_index == last_index;
    end
  end

  // LOCKED TABLE
  // While locked in DSS the table follows the locked framing. Framing j (bit j + 5) predicts
  // 554 * (k + j) mod 876 for k = 0..5, so bit 5 is the locked framing and the other ten share at
  // least one sync position with it. A framing shifted by whole codewords is scored this way even
  // when the candidate that started the lock was not its sync byte.
  logic        lock_slot_valid;
  logic [10:0] lock_slot_mask;
  logic        lock_slot_valid_next;
  logic [10:0] lock_mask_next;

  always_comb begin
    lock_slot_valid_next = 1'b1;
    lock_mask_next       = 11'd0;
    case (frame_byte)
      11'd0:   lock_mask_next = 11'b00000111111;
      11'd52:  lock_mask_next = 11'b11100000000;
      11'd90:  lock_mask_next = 11'b00000000111;
      11'd142: lock_mask_next = 11'b11111100000;
      11'd232: lock_mask_next = 11'b00011111100;
      11'd284: lock_mask_next = 11'b10000000000;
      11'd322: lock_mask_next = 11'b00000011111;
      11'd374: lock_mask_next = 11'b11110000000;
      11'd412: lock_mask_next = 11'b00000000011;
      11'd464: lock_mask_next = 11'b01111110000;
      11'd554: lock_mask_next = 11'b00001111110;
      11'd606: lock_mask_next = 11'b11000000000;
      11'd644: lock_mask_next = 11'b00000001111;
      11'd696: lock_mask_next = 11'b11111000000;
      11'd734: lock_mask_next = 11'b00000000001;
      11'd786: lock_mask_next = 11'b00111111000;
      default: lock_slot_valid_next = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_slot_valid <= 1'b0;
      lock_slot_mask  <= 11'd0;
    end else begin
      lock_slot_valid <= lock_slot_valid_next;
      lock_slot_mask  <= lock_mask_next;
    end
  end

  // PAIR MATCH
  // DVB-S phase phi expects 0xB8 at its group slot and 0x47 at the other seven, and ~0x47 is 0xB8.
  logic       hunting;
  logic [2:0] match_packet;
  logic [5:0] match_mask;
  logic [7:0] phase_valid;
  logic [7:0] normal_match;
  logic [7:0] inverse_match;
  logic [7:0] normal_hit;

  // The hunt takes candidates from the first step after the node test, whatever the clock gap.
  assign hunting      = (state == HUNT) || (state == IDLE && enable);
  assign match_packet = hunting ? 3'd0 : slot_packet;
  assign match_mask   = hunting ? 6'b111111 : slot_mask;
  assign phase_valid  = std ? 8'b00111111 : 8'b11111111;

  always_comb begin
    for (int phi = 0; phi < 8; phi++) begin
      if (!std) begin
        normal_match[phi]  = (3'(phi) == match_packet) ? is_inverse : is_sync;
        inverse_match[phi] = (3'(phi) == match_packet) ? is_sync : is_inverse;
        normal_hit[phi]    = normal_match[phi];
      end else if (phi < 6) begin
        normal_match[phi]  = !match_mask[phi] || is_sync;
        inverse_match[phi] = !match_mask[phi] || is_inverse;
        normal_hit[phi]    = match_mask[phi] && is_sync;
      end else begin
        normal_match[phi]  = 1'b0;
        inverse_match[phi] = 1'b0;
        normal_hit[phi]    = 1'b0;
      end
    end
  end

  // SURVIVOR
  // Bits 7:0 are the normal pairs, 15:8 the inverted ones.
  logic [15:0] alive;
  logic [15:0] alive_next;
  logic        single;
  logic [3:0]  single_pair;
  logic        single_next;
  logic [3:0]  single_pair_next;

  assign alive_next = alive & {inverse_match, normal_match};

  always_comb begin
    single_next      = (alive != 16'd0) && ((alive & (alive - 16'd1)) == 16'd0);
    single_pair_next = 4'd0;
    for (int pair = 15; pair >= 0; pair--) begin
      if (alive[pair])
        single_pair_next = 4'(pair);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      single      <= 1'b0;
      single_pair <= 4'd0;
    end else begin
      single      <= single_next;
      single_pair <= single_pair_next;
    end
  end

  // LOCKED SCORE
  // DVB-S counts the eight group phases of the candidate's alignment, DSS the eleven framings of
  // the locked table. Entry 5 is the locked framing in DSS.
  logic [3:0]  hits [11];
  logic [10:0] score_hit;
  logic        score_valid;
  logic [10:0] score_entries;
  logic [3:0]  own_index;
  logic [3:0]  locked_hits;
  logic        superframe_bad;
  logic        superframe_bad_next;

  assign score_hit     = std ? (lock_slot_mask & {11{is_sync}}) : {3'b000, normal_hit};
  assign score_valid   = std ? lock_slot_valid : slot_valid;
  assign score_entries = std ? 11'h7FF : 11'h0FF;
  assign own_index     = std ? 4'd5 : {1'b0, superframe_phase};

  always_comb begin
    locked_hits         = hits[own_index];
    superframe_bad_next = locked_hits < (std ? 4'd3 : 4'd4);
    for (int entry = 0; entry < 11; entry++) begin
      if (score_entries[entry] && 4'(entry) != own_index && hits[entry] > locked_hits)
        superframe_bad_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      superframe_bad <= 1'b0;
    else
      superframe_bad <= superframe_bad_next;
  end

  // CODEWORD RUN
  // A framing that copies the sync pattern exactly (a payload byte equal to the sync byte in every
  // packet) scores like the real one, but its codewords fail. A run of six superframes of
  // uncorrectable pass 1 codewords drops the lock.
  logic [5:0] failed_run;
  logic [5:0] failed_limit;
  logic       codeword_loss;

  assign failed_limit  = std ? 6'(6 * fec_pkg::LOSS_SUPERFRAMES) : 6'(8 * fec_pkg::LOSS_SUPERFRAMES);
  assign codeword_loss = codeword_valid && !codeword_accepted && (failed_run == failed_limit - 6'd1);

  // LOCK START
  // Frame byte of the first byte of the candidate's next superframe.
  function automatic logic [10:0] lock_start(input logic dss, input logic [2:0] phi);
    if (dss) begin
      case (phi)
        3'd1:    lock_start = 11'd554;
        3'd2:    lock_start = 11'd232;
        3'd3:    lock_start = 11'd786;
        3'd4:    lock_start = 11'd464;
        3'd5:    lock_start = 11'd142;
        default: lock_start = 11'd0;
      endcase
    end else begin
      lock_start = (phi == 3'd0) ? 11'd0 : 11'(fec_pkg::DVBS_SUPERFRAME) - 11'(fec_pkg::DVBS_CODEWORD) * {8'd0, phi};
    end
  endfunction

  // STATE
  logic       byte_end;
  logic       candidate;
  logic [3:0] good_count;
  logic [3:0] good_pair;
  logic [3:0] good_next;
  logic [3:0] bad_count;
  logic [3:0] bad_next;
  logic [3:0] lock_target;
  logic [3:0] loss_target;

  assign byte_end    = step && (frame_bit == 3'd7);
  assign candidate   = hunting && step && byte_full && (is_sync || is_inverse);
  assign good_next   = (good_count != 4'd0 && single_pair == good_pair && good_count != 4'd15) ? good_count + 4'd1 : 4'd1;
  assign bad_next    = (bad_count == 4'd15) ? bad_count : bad_count + 4'd1;
  assign lock_target = (lock_count == 4'd0) ? 4'd1 : lock_count;
  assign loss_target = (loss_count == 4'd0) ? 4'd1 : loss_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      locked           <= 1'b0;
      frame_bit        <= 3'd0;
      frame_byte       <= 11'd0;
      byte_index       <= 11'd0;
      alive            <= 16'd0;
      good_count       <= 4'd0;
      good_pair        <= 4'd0;
      bad_count        <= 4'd0;
      superframe_phase <= 3'd0;
      polarity_request <= 1'b0;
      loss_request     <= 1'b0;
      failed_run       <= 6'd0;
      for (int entry = 0; entry < 11; entry++)
        hits[entry] <= 4'd0;
    end else if (restart) begin
      state            <= IDLE;
      locked           <= 1'b0;
      frame_bit        <= 3'd0;
      frame_byte       <= 11'd0;
      byte_index       <= 11'd0;
      alive            <= 16'd0;
      good_count       <= 4'd0;
      good_pair        <= 4'd0;
      bad_count        <= 4'd0;
      superframe_phase <= 3'd0;
      polarity_request <= 1'b0;
      loss_request     <= 1'b0;
      failed_run       <= 6'd0;
      for (int entry = 0; entry < 11; entry++)
        hits[entry] <= 4'd0;
    end else begin
      polarity_request <= 1'b0;
      loss_request     <= 1'b0;

      // Bit and byte counters
      if (step)
        frame_bit <= frame_bit + 3'd1;
      if (byte_end)
        frame_byte <= (frame_byte == last_index) ? 11'd0 : frame_byte + 11'd1;
      if (byte_end && (state == VERIFY || state == LOCK))
        byte_index <= (byte_index == last_index) ? 11'd0 : byte_index + 11'd1;

      case (state)
        IDLE, HUNT: begin
          if (!enable) begin
            state <= IDLE;
          end else if (!candidate) begin
            state <= HUNT;
          end else begin
            state      <= VERIFY;
            frame_bit  <= 3'd0;
            frame_byte <= 11'd1;
            byte_index <= 11'd1;
            alive      <= {inverse_match & phase_valid, normal_match & phase_valid};
            good_count <= 4'd0;
          end
        end

        VERIFY: begin
          if (byte_end && slot_valid) begin
            alive <= alive_next;
            if (alive_next == 16'd0)
              state <= HUNT;
          end else if (byte_end && slot_last) begin
            alive <= {phase_valid, phase_valid};
            if (!single) begin
              // Two framings that match every sync byte cannot be told apart here. The hunt skips
              // the candidate's next byte, which would only start the same tie again.
              state <= SKIP;
            end else if (dwell_last) begin
              good_count <= 4'd0;
            end else if (good_next >= lock_target) begin
              if (single_pair[3]) begin
                state            <= HOLD;
                polarity_request <= 1'b1;
              end else begin
                state            <= LOCK;
                locked           <= 1'b1;
                superframe_phase <= single_pair[2:0];
                frame_byte       <= lock_start(std, single_pair[2:0]);
                bad_count        <= 4'd0;
                failed_run       <= 6'd0;
                for (int entry = 0; entry < 11; entry++)
                  hits[entry] <= 4'd0;
              end
            end else begin
              good_count <= good_next;
              good_pair  <= single_pair;
            end
          end
        end

        LOCK: begin
          if (codeword_valid)
            failed_run <= codeword_accepted ? 6'd0 : failed_run + 6'd1;

          if (byte_end && score_valid) begin
            for (int entry = 0; entry < 11; entry++)
              hits[entry] <= hits[entry] + {3'd0, score_hit[entry]};
          end else if (byte_end && slot_last) begin
            for (int entry = 0; entry < 11; entry++)
              hits[entry] <= 4'd0;
            if (!superframe_bad)
              bad_count <= 4'd0;
            else if (bad_next < loss_target)
              bad_count <= bad_next;
          end

          if (codeword_loss || (byte_end && slot_last && superframe_bad && bad_next >= loss_target)) begin
            state            <= HOLD;
            locked           <= 1'b0;
            superframe_phase <= 3'd0;
            loss_request     <= 1'b1;
          end
        end

        SKIP: begin
          if (byte_end)
            state <= HUNT;
        end

        default: begin
        end
      endcase
    end
  end

endmodule
