// Hypothesis registers and the order of the search.
module fec_sync_search (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic [1:0] kind,            // 0 first, 1 next, 2 negate
  input  logic       std,
  input  logic [5:0] rate_mask,
  input  logic       fixed_enable,
  input  logic [2:0] fixed_rate,
  input  logic [2:0] fixed_phase,
  input  logic [2:0] fixed_mapping,
  output logic [2:0] rate,
  output logic [2:0] phase,
  output logic [2:0] mapping
);

  localparam logic [1:0] KIND_FIRST  = 2'd0;
  localparam logic [1:0] KIND_NEGATE = 2'd2;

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

  // RATE ORDER
  // DVB-S takes codes 0 to 4 ascending, DSS takes 5, 0 and 1 in that order.
  logic [2:0] rank [8];
  logic [5:0] allowed;
  logic [2:0] first_rate;
  logic [2:0] following_rate;
  logic       first_found;
  logic       following_found;

  always_comb begin
    if (std) begin
      rank[0] = 3'd1;
      rank[1] = 3'd2;
      rank[2] = 3'd7;
      rank[3] = 3'd7;
      rank[4] = 3'd7;
      rank[5] = 3'd0;
      rank[6] = 3'd7;
      rank[7] = 3'd7;
      allowed = rate_mask & 6'b100011;
    end else begin
      rank[0] = 3'd0;
      rank[1] = 3'd1;
      rank[2] = 3'd2;
      rank[3] = 3'd3;
      rank[4] = 3'd4;
      rank[5] = 3'd7;
      rank[6] = 3'd7;
      rank[7] = 3'd7;
      allowed = rate_mask & 6'b011111;
    end

    first_found = 1'b0;
    first_rate  = std ? 3'd5 : 3'd0;
    for (int order = 0; order < 6; order++) begin
      for (int code = 0; code < 6; code++) begin
        if (!first_found && allowed[code] && rank[code] == 3'(order)) begin
          first_found = 1'b1;
          first_rate  = 3'(code);
        end
      end
    end

    following_found = 1'b0;
    following_rate  = first_rate;
    for (int order = 0; order < 6; order++) begin
      for (int code = 0; code < 6; code++) begin
        if (!following_found && allowed[code] && rank[code] == 3'(order) && rank[code] > rank[rate]) begin
          following_found = 1'b1;
          following_rate  = 3'(code);
        end
      end
    end
  end

  // NEXT HYPOTHESIS
  logic [2:0] fixed_rate_legal;
  logic [2:0] fixed_phase_legal;
  logic [2:0] next_rate;
  logic [2:0] next_phase;
  logic [2:0] next_mapping;

  assign fixed_rate_legal  = (fixed_rate > 3'd5) ? 3'd0 : fixed_rate;
  assign fixed_phase_legal = ({1'b0, fixed_phase} >= period_bits(fixed_rate_legal)) ? 3'd0 : fixed_phase;

  // Mappings go 0, 1, 4, 5, then the next phase, then the next rate.
  always_comb begin
    next_rate    = rate;
    next_phase   = phase;
    next_mapping = 3'd0;
    if (!mapping[0]) begin
      next_mapping = {mapping[2], 2'b01};
    end else if (!mapping[2]) begin
      next_mapping = 3'd4;
    end else if ({1'b0, phase} + 4'd1 < period_bits(rate)) begin
      next_phase = phase + 3'd1;
    end else begin
      next_phase = 3'd0;
      next_rate  = following_rate;
    end
  end

  // HYPOTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate    <= 3'd0;
      phase   <= 3'd0;
      mapping <= 3'd0;
    end else if (load) begin
      if (kind == KIND_FIRST) begin
        if (fixed_enable) begin
          rate    <= fixed_rate_legal;
          phase   <= fixed_phase_legal;
          mapping <= fixed_mapping;
        end else begin
          rate    <= first_rate;
          phase   <= 3'd0;
          mapping <= 3'd0;
        end
      end else if (kind == KIND_NEGATE) begin
        mapping <= mapping ^ 3'b010;
      end else if (!fixed_enable) begin
        rate    <= next_rate;
        phase   <= next_phase;
        mapping <= next_mapping;
      end
    end
  end

endmodule
