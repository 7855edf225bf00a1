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
  logic [1:0] sender_warm;        // acknowledge synchronizer valid once full
  logic       request_seen;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation_delay <= '0;
    end else begin
      generation_delay[0] <= core_generation;
      for (int stage = 1; stage < SETTLE_CYCLES; stage++) begin
        generation_delay[stage] <= generation_delay[stage-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sender_warm <= '0;
    end else begin
      sender_warm <= {sender_warm[0], 1'b1};
    end
  end

  assign take = ~request & ~acknowledge_seen & sender_warm[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  fec_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_generation <= '0;
      snapshot            <= '0;
    end else begin
      snapshot_generation <= generation_delay[SETTLE_CYCLES-1];
      snapshot            <= core_status;
    end
  end

  // RECEIVER
  fec_sync_bit u_request_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (request),
    .q     (request_seen)
  );

  // The acknowledge rises at the end of the second capture cycle, so the core cannot move the
  // snapshot before both captures are made.
  assign snapshot_first = request_seen & ~acknowledge & ~snapshot_second;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      snapshot_second <= 1'b0;
      acknowledge     <= 1'b0;
    end else begin
      snapshot_second <= snapshot_first;
      acknowledge     <= snapshot_second | (acknowledge & request_seen);
    end
  end

endmodule
