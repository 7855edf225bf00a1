// Decoder of one Reed-Solomon codeword: Berlekamp-Massey, Chien search and Forney, errors first.
module fec_rs_decoder (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             test_mode,
  input  logic             std,
  input  logic             load,            // take the codeword below, only while idle
  input  logic [15:0][7:0] syndromes,
  input  logic [11:0][7:0] erasures,
  input  logic [3:0]       erasure_count,   // 13 stands for more than 12
  input  logic [8:0]       start_index,     // buffer byte index of the first byte
  output logic             busy,
  output logic             done,
  output logic             accepted,
  output logic [4:0]       changed_bytes,
  output logic             mem_request,
  output logic             mem_write,
  output logic [8:0]       mem_index,
  output logic [7:0]       mem_wdata,
  input  logic             mem_grant,
  input  logic             mem_rvalid,
  input  logic [7:0]       mem_rdata
);

  import fec_pkg::*;

  localparam int ERRORS_TOP  = 8;           // highest locator coefficient kept, errors only
  localparam int ERASURE_TOP = 12;          // highest locator coefficient kept, with erasures
  localparam int LIMIT_ERASURES = 12;

  typedef enum logic [2:0] {
    IDLE,
    START,
    SOLVE,
    DEGREE,
    SEARCH,
    VERDICT,
    CORRECT,
    FINISH
  } state_t;

  typedef enum logic [1:0] {
    FORCED,
    ITERATE,
    EVALUATOR
  } pass_t;

  state_t state;
  pass_t  pass_kind;

  logic             second;                 // erasure decode in progress
  logic [15:0][7:0] syndrome;
  logic [11:0][7:0] erasure;
  logic [3:0]       erasure_total;
  logic [8:0]       start;

  logic [12:0][7:0] locator;                // Lambda, or Psi in the erasure decode
  logic [12:0][7:0] auxiliary;              // B during iteration, then a copy of Lambda, then Omega
  logic [7:0]       gamma;
  logic [7:0]       delta;
  logic [4:0]       length;
  logic [4:0]       iteration;
  logic [3:0]       coefficient;
  logic [7:0]       previous_auxiliary;

  logic             term_valid;
  logic             term_first;
  logic [7:0]       term;
  logic signed [5:0] term_index;
  logic signed [5:0] term_index_low;
  logic [7:0]       sum_high;
  logic [7:0]       sum_low;

  logic [3:0]       degree;
  logic [7:0]       position;
  logic [3:0]       roots;

  logic             dividing;
  logic             handled;
  logic [2:0]       divide_step;
  logic [7:0]       error_value;
  logic [7:0]       power;
  logic             read_waiting;
  logic             old_valid;
  logic [7:0]       old_byte;
  logic [4:0]       changed;

  // CLOCK GATE
  // Every register below changes only on a load, while busy, on the clock after done and on a
  // restart, so the whole decoder sits behind one gate that is closed between codewords.
  logic decoder_clk;

  assign busy = (state != IDLE);

  fec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load | busy | done | restart),
    .test_enable (test_mode),
    .gated_clk   (decoder_clk)
  );

  // CODEWORD CONSTANTS
  logic [3:0] top;
  logic [7:0] last_position;
  logic [4:0] erasures_used;

  assign top           = second ? 4'(ERASURE_TOP) : 4'(ERRORS_TOP);
  assign last_position = std ? 8'(DSS_CODEWORD - 1) : 8'(DVBS_CODEWORD - 1);
  assign erasures_used = second ? {1'b0, erasure_total} : 5'd0;

  // PASS TIMING
  // One pass moves every kept coefficient through the first stage once, one a clock. The next
  // discrepancy is summed from the new coefficients a stage later, so a pass ends one clock after
  // its last coefficient, or two when it pushes a second evaluator coefficient.
  logic ring_step;
  logic pass_end;
  logic second_push;

  assign ring_step   = (state == SOLVE) && (coefficient <= top);
  assign pass_end    = (state == SOLVE) && (coefficient == top + 4'd1);
  assign second_push = (state == SOLVE) && (coefficient == top + 4'd2);

  // FIRST STAGE
  logic [7:0] product_scaled;
  logic [7:0] product_shifted;
  logic [7:0] new_coefficient;
  logic [7:0] multiplier_a_left;
  logic [7:0] multiplier_a_right;
  logic [7:0] multiplier_b_left;
  logic [7:0] multiplier_b_right;
  logic [7:0] syndrome_high;
  logic [7:0] syndrome_low;
  logic       update;
  logic signed [5:0] index_now;

  assign multiplier_a_left  = (state == CORRECT) ? error_value : gamma;
  assign multiplier_a_right = (state == CORRECT) ? power : locator[0];

  always_comb begin
    if (pass_kind == EVALUATOR) begin
      multiplier_b_left  = syndrome_low;
      multiplier_b_right = term;
    end else if (pass_kind == FORCED) begin
      multiplier_b_left  = erasure[0];
      multiplier_b_right = previous_auxiliary;
    end else begin
      multiplier_b_left  = delta;
      multiplier_b_right = previous_auxiliary;
    end
  end

  fec_rs_gf_mul u_multiplier_a (
    .a       (multiplier_a_left),
    .b       (multiplier_a_right),
    .product (product_scaled)
  );

  fec_rs_gf_mul u_multiplier_b (
    .a       (multiplier_b_left),
    .b       (multiplier_b_right),
    .product (product_shifted)
  );

  assign new_coefficient = (pass_kind == EVALUATOR) ? locator[0] : (product_scaled ^ product_shifted);

  assign update    = (delta != 8'h00) && ({length, 1'b0} <= {1'b0, iteration} + {1'b0, erasures_used});
  assign index_now = signed'({1'b0, iteration}) + 6'sd1 - signed'({2'b0, coefficient});

  // SECOND STAGE
  logic [7:0] product_high;
  logic [7:0] sum_high_next;
  logic [7:0] sum_low_next;

  always_comb begin
    syndrome_high = 8'h00;
    syndrome_low  = 8'h00;
    if (term_index >= 0 && term_index <= 15) begin
      syndrome_high = syndrome[term_index[3:0]];
    end
    if (term_index_low >= 0 && term_index_low <= 15) begin
      syndrome_low = syndrome[term_index_low[3:0]];
    end
  end

  fec_rs_gf_mul u_multiplier_c (
    .a       (term),
    .b       (syndrome_high),
    .product (product_high)
  );

  assign sum_high_next = (term_first ? 8'h00 : sum_high) ^ product_high;
  assign sum_low_next  = (term_first ? 8'h00 : sum_low) ^ product_shifted;

  // CHIEN STEP
  logic [12:0][7:0] locator_scaled;
  logic [12:0][7:0] auxiliary_scaled;
  logic [7:0]       locator_even;
  logic [7:0]       locator_odd;
  logic [7:0]       auxiliary_sum;

  assign locator_scaled[0]   = locator[0];
  assign auxiliary_scaled[0] = auxiliary[0];

  for (genvar j = 1; j < 13; j++) begin : gen_chien
    fec_rs_gf_scale #(.EXPONENT(-j)) u_locator_scale (
      .value  (locator[j]),
      .scaled (locator_scaled[j])
    );

    fec_rs_gf_scale #(.EXPONENT(-j)) u_auxiliary_scale (
      .value  (auxiliary[j]),
      .scaled (auxiliary_scaled[j])
    );
  end

  always_comb begin
    locator_even  = 8'h00;
    locator_odd   = 8'h00;
    auxiliary_sum = 8'h00;
    for (int j = 0; j < 13; j++) begin
      if (j % 2 == 0) begin
        locator_even = locator_even ^ locator[j];
      end else begin
        locator_odd = locator_odd ^ locator[j];
      end
      auxiliary_sum = auxiliary_sum ^ auxiliary[j];
    end
  end

  // DEGREE OF THE LOCATOR
  // The degree must also equal the register length. A shorter locator does not generate the
  // first syndromes, so its corrections would not give a codeword.
  logic [3:0] degree_now;
  logic       degree_fits;

  always_comb begin
    degree_now = 4'd0;
    for (int j = 1; j < 13; j++) begin
      if (locator[j] != 8'h00) begin
        degree_now = 4'(j);
      end
    end
  end

  always_comb begin
    if (second) begin
      degree_fits = (length <= 5'(ERASURE_TOP)) && ({1'b0, degree_now} == length) && ({length, 1'b0} <= 6'(LIMIT_ERASURES) + {2'b0, erasure_total});
    end else begin
      degree_fits = (length <= 5'(ERRORS_TOP)) && ({1'b0, degree_now} == length);
    end
  end

  // FORNEY
  // With b = 0 the error value is Omega(1/X) / Lambda_odd(1/X). The inverse is Lambda_odd^254,
  // taken in seven multiply-and-square steps while the Chien search waits.
  logic       root_now;
  logic       chien_advance;
  logic [7:0] square_in;
  logic [7:0] square_out;
  logic [8:0] target_index;

  assign root_now      = (locator_even == locator_odd);
  assign chien_advance = (state == CORRECT) && !dividing && (!root_now || handled);
  assign square_in     = dividing ? power : locator_odd;

  fec_rs_gf_square u_square (
    .value  (square_in),
    .square (square_out)
  );

  assign target_index = start + 9'(last_position - position);

  // RETRY WITH ERASURES
  logic erasures_usable;
  logic all_zero;

  assign erasures_usable = !second && (erasure_total != 4'd0) && (erasure_total <= 4'(LIMIT_ERASURES));
  assign all_zero        = (syndrome == '0);

  // CONTROL
  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      pass_kind     <= ITERATE;
      second        <= 1'b0;
      syndrome      <= '0;
      erasure       <= '0;
      erasure_total <= '0;
      start         <= '0;
      gamma         <= '0;
      delta         <= '0;
      length        <= '0;
      iteration     <= '0;
      coefficient   <= '0;
      degree        <= '0;
      position      <= '0;
      roots         <= '0;
      done          <= 1'b0;
      accepted      <= 1'b0;
      changed_bytes <= '0;
      changed       <= '0;
    end else if (restart) begin
      state         <= IDLE;
      done          <= 1'b0;
      accepted      <= 1'b0;
      changed_bytes <= '0;
    end else begin
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (load) begin
            syndrome      <= syndromes;
            erasure       <= erasures;
            erasure_total <= erasure_count;
            start         <= start_index;
            state         <= START;
          end
        end

        START: begin
          second      <= 1'b0;
          pass_kind   <= ITERATE;
          gamma       <= 8'h01;
          delta       <= syndrome[0];
          length      <= '0;
          iteration   <= '0;
          coefficient <= '0;
          changed     <= '0;
          if (all_zero) begin
            accepted <= 1'b1;
            state    <= FINISH;
          end else begin
            state <= SOLVE;
          end
        end

        SOLVE: begin
          if (ring_step || second_push) begin
            coefficient <= coefficient + 4'd1;
          end

          if (pass_end) begin
            case (pass_kind)
              FORCED: begin
                coefficient <= '0;
                length      <= length + 5'd1;
                iteration   <= iteration + 5'd1;
                delta       <= sum_high_next;
                erasure     <= {8'h00, erasure[11:1]};
                if (iteration + 5'd1 == {1'b0, erasure_total}) begin
                  pass_kind <= ITERATE;
                end
              end

              ITERATE: begin
                coefficient <= '0;
                delta       <= sum_high_next;
                if (update) begin
                  length <= iteration + 5'd1 + erasures_used - length;
                  gamma  <= delta;
                end
                if (iteration == 5'd15) begin
                  state <= DEGREE;
                end else begin
                  iteration <= iteration + 5'd1;
                end
              end

              default: begin
                if ({1'b0, iteration} + 6'd1 > {2'b0, top}) begin
                  state <= CORRECT;
                end else begin
                  coefficient <= coefficient + 4'd1;
                end
              end
            endcase
          end

          if (second_push) begin
            coefficient <= '0;
            iteration   <= iteration + 5'd2;
            if ({1'b0, iteration} + 6'd2 > {2'b0, top}) begin
              state <= CORRECT;
            end
          end
        end

        DEGREE: begin
          position <= '0;
          roots    <= '0;
          degree   <= degree_now;
          if (degree_fits) begin
            state <= SEARCH;
          end else if (erasures_usable) begin
            second      <= 1'b1;
            pass_kind   <= FORCED;
            gamma       <= 8'h01;
            length      <= '0;
            iteration   <= '0;
            coefficient <= '0;
            state       <= SOLVE;
          end else begin
            accepted <= 1'b0;
            state    <= FINISH;
          end
        end

        SEARCH: begin
          position <= position + 8'd1;
          if (auxiliary_sum == 8'h00) begin
            roots <= roots + 4'd1;
          end
          if (position == last_position) begin
            state <= VERDICT;
          end
        end

        VERDICT: begin
          if (roots == degree) begin
            pass_kind   <= EVALUATOR;
            iteration   <= '0;
            coefficient <= '0;
            position    <= '0;
            state       <= SOLVE;
          end else if (erasures_usable) begin
            second      <= 1'b1;
            pass_kind   <= FORCED;
            gamma       <= 8'h01;
            length      <= '0;
            iteration   <= '0;
            coefficient <= '0;
            state       <= SOLVE;
          end else begin
            accepted <= 1'b0;
            state    <= FINISH;
          end
        end

        CORRECT: begin
          if (chien_advance) begin
            if (position == last_position) begin
              accepted <= 1'b1;
              state    <= FINISH;
            end else begin
              position <= position + 8'd1;
            end
          end
          if (dividing && !mem_request && !read_waiting && old_valid && divide_step == 3'd7 && error_value != 8'h00) begin
            changed <= changed + 5'd1;
          end
        end

        FINISH: begin
          done          <= 1'b1;
          changed_bytes <= accepted ? changed : 5'd0;
          state         <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RINGS
  // Coefficients above the kept top are dropped. A locator that would need them has a length
  // above the top and is rejected anyway.
  logic       start_first;
  logic       start_second;
  logic       copy_locator;
  logic       push;
  logic [7:0] push_value;
  logic [7:0] auxiliary_tail;

  assign start_first  = (state == START);
  assign start_second = ((state == DEGREE && !degree_fits) || (state == VERDICT && roots != degree)) && erasures_usable;
  assign copy_locator = (state == DEGREE) && degree_fits;
  assign push         = (pass_end || second_push) && (pass_kind == EVALUATOR);
  assign push_value   = pass_end ? sum_low_next : sum_high;

  always_comb begin
    if (push) begin
      auxiliary_tail = push_value;
    end else if (pass_kind == FORCED) begin
      auxiliary_tail = new_coefficient;
    end else if (update) begin
      auxiliary_tail = locator[0];
    end else begin
      auxiliary_tail = previous_auxiliary;
    end
  end

  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      locator            <= '0;
      auxiliary          <= '0;
      previous_auxiliary <= '0;
    end else if (start_first || start_second) begin
      locator            <= 104'h01;
      auxiliary          <= 104'h01;
      previous_auxiliary <= '0;
    end else begin
      if (ring_step) begin
        for (int j = 0; j < 13; j++) begin
          if (j < int'(top)) begin
            locator[j] <= locator[j + 1];
          end else if (j == int'(top)) begin
            locator[j] <= new_coefficient;
          end
        end
      end else if (chien_advance) begin
        locator <= locator_scaled;
      end

      if (copy_locator) begin
        auxiliary <= locator;
      end else if ((ring_step && pass_kind != EVALUATOR) || push) begin
        for (int j = 0; j < 13; j++) begin
          if (j < int'(top)) begin
            auxiliary[j] <= auxiliary[j + 1];
          end else if (j == int'(top)) begin
            auxiliary[j] <= auxiliary_tail;
          end
        end
      end else if (state == SEARCH || chien_advance) begin
        auxiliary <= auxiliary_scaled;
      end

      if (ring_step) begin
        previous_auxiliary <= auxiliary[0];
      end else if (pass_end) begin
        previous_auxiliary <= '0;
      end
    end
  end

  // PRODUCT PIPELINE
  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid     <= 1'b0;
      term_first     <= 1'b0;
      term           <= '0;
      term_index     <= '0;
      term_index_low <= '0;
      sum_high       <= '0;
      sum_low        <= '0;
    end else if (restart) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= ring_step;
      if (ring_step) begin
        term_first     <= (coefficient == 4'd0);
        term           <= new_coefficient;
        term_index     <= index_now;
        term_index_low <= index_now - 6'sd1;
      end
      if (term_valid) begin
        sum_high <= sum_high_next;
        sum_low  <= sum_low_next;
      end
    end
  end

  // ERROR VALUE AND BUFFER UPDATE
  always_ff @(posedge decoder_clk or negedge rst_n) begin
    if (!rst_n) begin
      dividing     <= 1'b0;
      handled      <= 1'b0;
      divide_step  <= '0;
      error_value  <= '0;
      power        <= '0;
      read_waiting <= 1'b0;
      old_valid    <= 1'b0;
      old_byte     <= '0;
      mem_request  <= 1'b0;
      mem_write    <= 1'b0;
      mem_index    <= '0;
      mem_wdata    <= '0;
    end else if (restart || state != CORRECT) begin
      dividing     <= 1'b0;
      handled      <= 1'b0;
      read_waiting <= 1'b0;
      old_valid    <= 1'b0;
      mem_request  <= 1'b0;
    end else if (!dividing) begin
      if (chien_advance) begin
        handled <= 1'b0;
      end else begin
        dividing    <= 1'b1;
        divide_step <= '0;
        error_value <= auxiliary_sum;
        power       <= square_out;
        old_valid   <= 1'b0;
        mem_request <= 1'b1;
        mem_write   <= 1'b0;
        mem_index   <= target_index;
      end
    end else begin
      if (divide_step != 3'd7) begin
        divide_step <= divide_step + 3'd1;
        error_value <= product_scaled;
        power       <= square_out;
      end

      if (mem_request && mem_grant) begin
        mem_request  <= 1'b0;
        read_waiting <= !mem_write;
      end

      if (read_waiting && mem_rvalid) begin
        read_waiting <= 1'b0;
        old_valid    <= 1'b1;
        old_byte     <= mem_rdata;
      end

      if (divide_step == 3'd7 && old_valid && !mem_request && !read_waiting) begin
        if (error_value != 8'h00) begin
          mem_request <= 1'b1;
          mem_write   <= 1'b1;
          mem_wdata   <= old_byte ^ error_value;
          old_valid   <= 1'b0;
        end else begin
          dividing <= 1'b0;
          handled  <= 1'b1;
        end
      end

      if (mem_request && mem_write && mem_grant) begin
        dividing <= 1'b0;
        handled  <= 1'b1;
      end
    end
  end


  // LOAD ONLY WHEN IDLE
  always_ff @(posedge clk) begin
    if (rst_n && !restart) begin
      assert (!(load && state != IDLE))
        else $error("fec_rs_decoder: codeword offered while the decoder is busy");
    end
  end

endmodule
