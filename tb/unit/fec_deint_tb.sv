// Unit testbench of the deinterleaver behind an interleaver of its own.
module fec_deint_tb;

  import fec_pkg::*;

  localparam int MAX_STEPS   = 1 << 16;
  localparam int ROUND_TRIP  = INTERLEAVE_BYTES + 1;
  localparam int BRANCHES    = INTERLEAVE_DEPTH;

  logic       clk;
  logic       rst_n;
  logic       restart;
  logic       byte_step;
  logic [3:0] branch;
  logic [7:0] in_byte;
  logic       in_erasure;
  logic [7:0] out_byte;
  logic       out_erasure;

  fec_deint dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .restart     (restart),
    .test_mode   (1'b0),
    .byte_step   (byte_step),
    .branch      (branch),
    .in_byte     (in_byte),
    .in_erasure  (in_erasure),
    .out_byte    (out_byte),
    .out_erasure (out_erasure)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // INTERLEAVER
  // Branch j of the transmit side delays by j * 17 visits, so every byte sees 2244 byte periods
  // through both sides, plus the output register of the deinterleaver.
  int fifo      [BRANCHES][BRANCHES * INTERLEAVE_CELL];
  int fifo_head [BRANCHES];

  function automatic int interleave(input int j, input int entry);
    int length;
    int oldest;
    length = j * INTERLEAVE_CELL;
    if (length == 0) begin
      return entry;
    end
    oldest                  = fifo[j][fifo_head[j]];
    fifo[j][fifo_head[j]]   = entry;
    fifo_head[j]            = (fifo_head[j] + 1) % length;
    return oldest;
  endfunction

  // STREAMS
  int source_entry  [MAX_STEPS];      // interleaver input, {flag, byte}, -1 before the stream
  int channel_entry [MAX_STEPS];      // deinterleaver input
  int channel_branch [MAX_STEPS];
  int valid_from;                     // first step whose entry was written after the last jump
  int jump_step;                      // step of the commutator jump, -1 without one

  int passed;
  int failed;
  int unwritten_checked;
  int branch_checked [BRANCHES];
  int fault_latency;

  task automatic fail(input string message);
    failed++;
    if (failed <= 20) begin
      $display("FAIL: %s", message);
    end
  endtask

  // Checks the byte consumed at step T against both the branch latency and the round trip.
  task automatic check_consumed(input int step, input bit round_trip);
    int previous_branch;
    int source;
    int expected;
    int seen;

    if ($isunknown({out_erasure, out_byte})) begin
      fail($sformatf("step %0d: unknown value on an output", step));
      return;
    end
    seen = {out_erasure, out_byte};
    if (step == 0) begin
      return;
    end
    previous_branch = channel_branch[step - 1];
    source          = step - 1 - (BRANCHES - 1 - previous_branch) * BRANCHES * INTERLEAVE_CELL - fault_latency;

    if (source < valid_from) begin
      // Before a jump every branch has been visited regularly since the restart.
      if (source < 0 && (jump_step < 0 || step <= jump_step)) begin
        if (seen != 0) begin
          fail($sformatf("step %0d: unwritten entry read as %03h", step, seen));
        end else begin
          unwritten_checked++;
          passed++;
        end
      end
      return;
    end

    expected = channel_entry[source];
    if (seen != expected) begin
      fail($sformatf("step %0d branch %0d: %03h, expected %03h from step %0d", step, previous_branch, seen, expected, source));
      return;
    end

    if (round_trip && step >= ROUND_TRIP && source_entry[step - ROUND_TRIP] >= 0) begin
      if (seen != source_entry[step - ROUND_TRIP]) begin
        fail($sformatf("step %0d: round trip gives %03h, expected %03h", step, seen, source_entry[step - ROUND_TRIP]));
        return;
      end
    end

    branch_checked[previous_branch]++;
    passed++;
  endtask

  task automatic run(input string name, input int steps, input int phase, input int spacing, input int jump_at);
    int gap;
    int step;
    int offset;
    int entry;
    int checked_before;

    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;

    for (int j = 0; j < BRANCHES; j++) begin
      fifo_head[j] = 0;
      for (int k = 0; k < BRANCHES * INTERLEAVE_CELL; k++) begin
        fifo[j][k] = -1;
      end
    end

    // Interleaver input order, then the channel after the interleaver.
    offset     = phase;
    valid_from = 0;
    jump_step  = jump_at;
    for (int t = 0; t < steps; t++) begin
      if (t == jump_at) begin
        offset     = offset + 5;
        valid_from = t;
      end
      channel_branch[t] = (t + offset) % BRANCHES;
      source_entry[t]   = {$urandom_range(9) == 0, 8'($urandom_range(255))};
      entry             = interleave(channel_branch[t], source_entry[t]);
      channel_entry[t]  = (entry < 0) ? 0 : entry;
    end

    gap            = 0;
    step           = 0;
    checked_before = passed;
    while (step < steps) begin
      @(negedge clk);
      if (gap == 0) begin
        check_consumed(step, jump_at < 0);
        byte_step  = 1'b1;
        branch     = 4'(channel_branch[step]);
        in_byte    = 8'(channel_entry[step]);
        in_erasure = channel_entry[step][8];
        step++;
        gap = (spacing == 0) ? 7 : 7 + $urandom_range(spacing);
      end else begin
        byte_step = 1'b0;
        gap--;
      end
    end
    @(negedge clk);
    byte_step = 1'b0;
    $display("run %s: %0d steps, %0d bytes checked", name, steps, passed - checked_before);
  endtask

  initial begin
    passed            = 0;
    failed            = 0;
    unwritten_checked = 0;
    for (int j = 0; j < BRANCHES; j++) begin
      branch_checked[j] = 0;
    end
    fault_latency = 0;
    if ($test$plusargs("fault_latency")) begin
      fault_latency = 1;
    end

    rst_n      = 1'b0;
    restart    = 1'b0;
    byte_step  = 1'b0;
    branch     = 4'd0;
    in_byte    = 8'h00;
    in_erasure = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run("one step a clock, phase 0", 3 * ROUND_TRIP, 0, 0, -1);
    run("random spacing, phase 7", 2 * ROUND_TRIP, 7, 5, -1);
    run("restart then phase 3", ROUND_TRIP + 600, 3, 0, -1);
    run("commutator jump", 3 * ROUND_TRIP, 0, 0, ROUND_TRIP / 2);

    for (int j = 0; j < BRANCHES; j++) begin
      $display("branch %2d: latency %4d byte periods, %0d bytes checked", j, (BRANCHES - 1 - j) * BRANCHES * INTERLEAVE_CELL + 1, branch_checked[j]);
    end
    $display("unwritten entries read as zero: %0d", unwritten_checked);
    $display("fec_deint_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("fec_deint_tb: failures");
    end
    $finish;
  end

endmodule
