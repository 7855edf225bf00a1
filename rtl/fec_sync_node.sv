// Node test on the excess of pass 1's state-0 metric growth over the hard-decision cost.
module fec_sync_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        skip,
  input  logic [2:0]  rate,
  input  logic        step,
  input  logic [2:0]  soft_x,
  input  logic [2:0]  soft_y,
  input  logic        erase_x,
  input  logic        erase_y,
  input  logic [9:0]  metric0,
  input  logic [15:0] threshold,
  output logic        passed,
  output logic        reject
);

  localparam int WAIT_STEPS = fec_pkg::NODE_WAIT;
  localparam int LAG_STEPS  = fec_pkg::NODE_LAG;

  // RATE TABLE
  function automatic logic [12:0] window_last(input logic [2:0] code);
    case (code)
      3'd1:    window_last = 13'(WAIT_STEPS + fec_pkg::NODE_WINDOW_R23 + LAG_STEPS - 1);
      3'd2:    window_last = 13'(WAIT_STEPS + fec_pkg::NODE_WINDOW_R34 + LAG_STEPS - 1);
      3'd3:    window_last = 13'(WAIT_STEPS + fec_pkg::NODE_WINDOW_R56 + LAG_STEPS - 1);
      3'd4:    window_last = 13'(WAIT_STEPS + fec_pkg::NODE_WINDOW_R78 + LAG_STEPS - 1);
      3'd5:    window_last = 13'(WAIT_STEPS + fec_pkg::NODE_WINDOW_R67 + LAG_STEPS - 1);
      default: window_last = 13'(WAIT_STEPS + fec_pkg::NODE_WINDOW_R12 + LAG_STEPS - 1);
    endcase
  endfunction

  // Quarters of NODE_THRESHOLD - 512 by rate code
  function automatic logic signed [22:0] scaled(input logic [2:0] code, input logic signed [16:0] value);
    case (code)
      3'd1:    scaled = 23'(value) * 23'(fec_pkg::NODE_SCALE_R23);
      3'd2:    scaled = 23'(value) * 23'(fec_pkg::NODE_SCALE_R34);
      3'd3:    scaled = 23'(value) * 23'(fec_pkg::NODE_SCALE_R56);
      3'd4:    scaled = 23'(value) * 23'(fec_pkg::NODE_SCALE_R78);
      3'd5:    scaled = 23'(value) * 23'(fec_pkg::NODE_SCALE_R67);
      default: scaled = 23'(value) * 23'(fec_pkg::NODE_SCALE_R12);
    endcase
  endfunction

  // HARD-DECISION COST
  logic [1:0] cost_x;
  logic [1:0] cost_y;
  logic [2:0] hard_cost;
  logic [2:0] hard_cost_1;
  logic [2:0] hard_cost_2;

  assign cost_x    = erase_x ? 2'd0 : (soft_x[2] ? ~soft_x[1:0] : soft_x[1:0]);
  assign cost_y    = erase_y ? 2'd0 : (soft_y[2] ? ~soft_y[1:0] : soft_y[1:0]);
  assign hard_cost = {1'b0, cost_x} + {1'b0, cost_y};

  // LIMIT
  logic signed [16:0] offset;
  logic signed [22:0] product;
  logic signed [20:0] limit;

  assign offset  = signed'({1'b0, threshold}) - 17'sd512;
  assign product = scaled(rate, offset);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      limit <= 21'sd0;
    else
      limit <= 21'(product >>> 2);
  end

  // EXCESS
  logic [12:0]        step_count;
  logic [9:0]         metric_previous;
  logic [9:0]         metric_change;
  logic signed [17:0] excess;
  logic signed [17:0] excess_next;
  logic               summing;
  logic               last;
  logic               done;
  logic               pass;

  assign metric_change = metric0 - metric_previous;
  assign excess_next   = excess + 18'(signed'(metric_change)) - 18'(hard_cost_2);
  assign summing       = step_count >= 13'(WAIT_STEPS + LAG_STEPS);
  assign last          = step_count == window_last(rate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count      <= 13'd0;
      metric_previous <= 10'd0;
      hard_cost_1     <= 3'd0;
      hard_cost_2     <= 3'd0;
      excess          <= 18'sd0;
      done            <= 1'b0;
      pass            <= 1'b0;
      reject          <= 1'b0;
    end else if (restart) begin
      step_count      <= 13'd0;
      metric_previous <= 10'd0;
      hard_cost_1     <= 3'd0;
      hard_cost_2     <= 3'd0;
      excess          <= 18'sd0;
      done            <= 1'b0;
      pass            <= 1'b0;
      reject          <= 1'b0;
    end else begin
      reject <= 1'b0;
      if (step && !done && !skip) begin
        metric_previous <= metric0;
        hard_cost_1     <= hard_cost;
        hard_cost_2     <= hard_cost_1;
        step_count      <= step_count + 13'd1;
        if (summing) begin
          excess <= excess_next;
          if (21'(excess_next) > limit) begin
            done   <= 1'b1;
            reject <= 1'b1;
          end else if (last) begin
            done <= 1'b1;
            pass <= 1'b1;
          end
        end
      end
    end
  end

  assign passed = pass | skip;

endmodule
