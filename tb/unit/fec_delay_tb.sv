// Unit testbench of the delay line: exact delay, fill and restart under random step gaps.
module fec_delay_tb;

  import fec_pkg::*;

  logic       clk;
  logic       rst_n;
  logic       restart;
  logic       step;
  logic [2:0] in_soft_x;
  logic [2:0] in_soft_y;
  logic [2:0] out_soft_x;
  logic [2:0] out_soft_y;
  logic       fill_valid;

  int         latency;
  int         step_count;
  int         checked;
  int         errors;
  int         step_percent;
  logic [5:0] history [0:65535];

  fec_delay u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .restart    (restart),
    .step       (step),
    .in_soft_x  (in_soft_x),
    .in_soft_y  (in_soft_y),
    .out_soft_x (out_soft_x),
    .out_soft_y (out_soft_y),
    .fill_valid (fill_valid)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // CHECK AT EVERY STEP
  always @(posedge clk) begin
    if (rst_n && restart) begin
      step_count = 0;
    end else if (rst_n && step) begin
      history[step_count % 65536] = {in_soft_x, in_soft_y};
      if (fill_valid !== (step_count >= latency)) begin
        errors++;
        if (errors < 10) $display("step %0d: fill_valid %b", step_count, fill_valid);
      end
      if (step_count >= latency) begin
        if ({out_soft_x, out_soft_y} !== history[(step_count - latency) % 65536]) begin
          errors++;
          if (errors < 10) $display("step %0d: output %o, expected %o", step_count,
                                    {out_soft_x, out_soft_y}, history[(step_count - latency) % 65536]);
        end
        checked++;
      end else if ({out_soft_x, out_soft_y} !== 6'd0) begin
        errors++;
        if (errors < 10) $display("step %0d: unfilled output %o", step_count, {out_soft_x, out_soft_y});
      end
      step_count++;
    end
  end

  // STIMULUS
  task automatic run_steps(input int count);
    int taken;
    taken = 0;
    while (taken < count) begin
      @(negedge clk);
      step      = ($urandom_range(99) < step_percent);
      in_soft_x = 3'($urandom);
      in_soft_y = 3'($urandom);
      if (step) taken++;
    end
    @(negedge clk);
    step = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("latency=%d", latency)) latency = DELAY_STEPS;
    errors       = 0;
    checked      = 0;
    step_count   = 0;
    step_percent = 60;
    rst_n        = 1'b0;
    restart      = 1'b0;
    step         = 1'b0;
    in_soft_x    = '0;
    in_soft_y    = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;

    // random gaps, then a burst of one step a clock
    run_steps(DELAY_STEPS + 3000);
    step_percent = 100;
    run_steps(4000);

    // restart in mid-stream and fill again
    step_percent = 50;
    run_steps(777);
    @(negedge clk);
    restart = 1'b1;
    step    = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    step    = 1'b0;
    step_percent = 75;
    run_steps(DELAY_STEPS + 2000);

    if (checked < 2 * 4000) begin
      errors++;
      $display("only %0d outputs checked", checked);
    end
    if (errors == 0) begin
      $display("PASS fec_delay_tb: %0d delayed steps checked", checked);
    end else begin
      $error("FAIL fec_delay_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
