// Node test on the growth of pass 1's state-0 path metric.
module fec_sync_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic        skip,
  input  logic        step,
  input  logic [9:0]  metric0,
  input  logic [15:0] threshold,
  output logic        passed,
  output logic        reject
);

  localparam int WAIT_STEPS = 64;
  localparam int SUM_STEPS  = 256;

  logic [8:0]         step_count;
  logic [9:0]         metric_previous;
  logic [9:0]         metric_change;
  logic signed [17:0] metric_sum;
  logic signed [17:0] metric_total;
  logic               summing;
  logic               last;
  logic               done;
  logic               pass;

  // METRIC CHANGE
  assign metric_change = metric0 - metric_previous;
  assign metric_total  = metric_sum + 18'(signed'(metric_change));
  assign summing       = step_count >= 9'(WAIT_STEPS);
  assign last          = step_count == 9'(WAIT_STEPS + SUM_STEPS - 1);

  // TEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_count      <= 9'd0;
      metric_previous <= 10'd0;
      metric_sum      <= 18'sd0;
      done            <= 1'b0;
      pass            <= 1'b0;
      reject          <= 1'b0;
    end else if (restart) begin
      step_count      <= 9'd0;
      metric_previous <= 10'd0;
      metric_sum      <= 18'sd0;
      done            <= 1'b0;
      pass            <= 1'b0;
      reject          <= 1'b0;
    end else begin
      reject <= 1'b0;
      if (step && !done && !skip) begin
        metric_previous <= metric0;
        step_count      <= step_count + 9'd1;
        if (summing)
          metric_sum <= metric_total;
        if (last) begin
          done <= 1'b1;
          if (metric_total > signed'({2'b00, threshold}))
            reject <= 1'b1;
          else
            pass <= 1'b1;
        end
      end
    end
  end

  assign passed = pass | skip;

endmodule
