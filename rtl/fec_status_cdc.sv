// Status and counter snapshots from the core to the pclk domain under a four-phase handshake.
module fec_status_cdc #(
  parameter int WIDTH            = 64,
  parameter int GENERATION_WIDTH = 4,
  parameter int SETTLE_CYCLES    = 4
) (
  input  logic                        test_mode,

  // core side
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        apb_running,
  input  logic [GENERATION_WIDTH-1:0] core_generation,
  input  logic [WIDTH-1:0]            core_status,

  // APB side
  input  logic                        pclk,
  input  logic                        presetn,
  output logic [GENERATION_WIDTH-1:0] snapshot_generation,
  output logic [WIDTH-1:0]            snapshot,
  output logic                        snapshot_first,
  output logic                        snapshot_second
);

  logic [SETTLE_CYCLES-1:0][GENERATION_WIDTH-1:0] generation_delay;
  logic       request;
  logic       acknowledge_seen;
  logic [3:0] sender_warm;        // first snapshot after a core reset waits for it
  logic       request_seen;
  logic [1:0] receiver_warm;      // request synchronizer valid once full
  logic       acknowledge;
  logic       take;
  logic       snapshot_clk;

  // SENDER
  fec_sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // A snapshot carries the new generation only a few cycles after the configuration lands, so
  // that the restarted lock and hypothesis outputs have settled before they are reported under it.
  // While the APB side is in reset the line holds 0, a generation that the registers never send.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation_delay <= '0;
    end else if (!apb_running) begin
      generation_delay <= '0;
    end else begin
      generation_delay[0] <= core_generation;
      for (int stage = 1; stage < SETTLE_CYCLES; stage++) begin
        generation_delay[stage] <= generation_delay[stage-1];
      end
    end
  end

  // The acknowledge synchronizer is full after two cycles, but the first snapshot waits four. The
  // registers can still begin a capture from a request they saw before the reset up to two pclk
  // cycles after it, and the longer wait makes such a capture show in the acknowledge before a new
  // snapshot replaces the held one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sender_warm <= '0;
    end else begin
      sender_warm <= {sender_warm[2:0], 1'b1};
    end
  end

  assign take = ~request & ~acknowledge_seen & sender_warm[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // SNAPSHOT
  // No reset here, so that a core reset cannot change the snapshot while the registers capture it.
  fec_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_generation <= generation_delay[SETTLE_CYCLES-1];
    snapshot            <= core_status;
  end

  // RECEIVER
  fec_sync_bit u_request_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (request),
    .q     (request_seen)
  );

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      receiver_warm <= '0;
    end else begin
      receiver_warm <= {receiver_warm[0], 1'b1};
    end
  end

  // The acknowledge rises with the first capture and stays high through the second, so the core
  // cannot move the snapshot before both captures are made. It is high in reset and falls only once
  // the full synchronizer shows the request low, so a snapshot found in flight after an APB reset is
  // acknowledged without a capture.
  assign snapshot_first = request_seen & ~acknowledge & ~snapshot_second;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snapshot_second <= 1'b0;
      acknowledge     <= 1'b1;
    end else begin
      snapshot_second <= snapshot_first;
      acknowledge     <= snapshot_first | snapshot_second
                       | (acknowledge & (request_seen | ~receiver_warm[1]));
    end
  end

endmodule
