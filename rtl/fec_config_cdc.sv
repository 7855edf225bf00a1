// Configuration bus from the pclk domain to the core under a four-phase handshake.
module fec_config_cdc #(
  parameter int              WIDTH            = 60,
  parameter logic [WIDTH-1:0] RESET_VALUE     = '0,
  parameter int              GENERATION_WIDTH = 4
) (
  // APB side
  input  logic                        test_mode,
  input  logic                        pclk,
  input  logic                        presetn,
  input  logic                        send,
  input  logic [WIDTH-1:0]            send_config,
  input  logic                        send_restart,
  input  logic                        send_clear,
  output logic                        send_ready,
  output logic [GENERATION_WIDTH-1:0] generation,      // of the last bus taken, 0 before the first

  // core side
  input  logic                        clk,
  input  logic                        rst_n,
  output logic [WIDTH-1:0]            core_config,
  output logic [GENERATION_WIDTH-1:0] core_generation,
  output logic                        core_valid,
  output logic                        core_restart,
  output logic                        core_clear,
  output logic                        apb_running      // the APB side is out of reset, as the core sees it
);

  localparam logic [GENERATION_WIDTH-1:0] LAST_GENERATION = '1;

  logic [WIDTH-1:0]            held_config;
  logic                        held_restart;
  logic                        held_clear;
  logic [GENERATION_WIDTH-1:0] sent_generation;
  logic [GENERATION_WIDTH-1:0] next_generation;
  logic                        request;
  logic                        acknowledge_seen;
  logic                        sender_running;
  logic                        sender_warm;        // acknowledge synchronizer valid
  logic                        request_seen;
  logic                        acknowledge;
  logic                        load;
  logic                        loaded;
  logic                        loaded_restart;
  logic                        loaded_clear;
  logic                        first_load;
  logic                        take;
  logic                        held_clk;
  logic                        loaded_clk;

  // SENDER
  fec_sync_bit u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign send_ready = sender_warm & ~request & ~acknowledge_seen;
  assign take       = send & send_ready;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      sender_running <= 1'b0;
      sender_warm    <= 1'b0;
    end else begin
      sender_running <= 1'b1;
      sender_warm    <= sender_running;
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // Generation 0 is never sent, so it marks a core that holds no bus sent since the last APB reset
  assign next_generation = (generation == LAST_GENERATION) ? GENERATION_WIDTH'(1) : generation + 1'b1;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      generation <= '0;
    end else if (take) begin
      generation <= next_generation;
    end
  end

  // HELD BUS
  // These flops have no reset. An APB reset that cleared them could change the bus in the cycle
  // that the core loads it, so the bus changes only at a take, with the request.
  fec_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_config     <= send_config;
    held_restart    <= send_restart;
    held_clear      <= send_clear;
    sent_generation <= next_generation;
  end

  // RECEIVER
  fec_sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  fec_sync_bit u_running_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sender_running),
    .q     (apb_running)
  );

  assign load = request_seen & ~acknowledge & apb_running;

  // The acknowledge is held high in reset and while the APB side is seen in reset, and falls only
  // once the request is seen low. A request found high after either reset is thus acknowledged
  // without a load, and the APB side takes a new bus only after the core has seen the request low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b1;
    end else if (load || !apb_running) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  fec_clock_gate u_loaded_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (loaded_clk)
  );

  always_ff @(posedge loaded_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_config    <= RESET_VALUE;
      loaded_restart <= 1'b0;
      loaded_clear   <= 1'b0;
    end else begin
      core_config    <= held_config;
      loaded_restart <= held_restart;
      loaded_clear   <= held_clear;
    end
  end

  // An APB reset numbers its buses from 1 again, so the core forgets its generation at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_generation <= '0;
    end else if (!apb_running) begin
      core_generation <= '0;
    end else if (load) begin
      core_generation <= sent_generation;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded     <= 1'b0;
      first_load <= 1'b0;
      core_valid <= 1'b0;
    end else begin
      loaded     <= load;
      first_load <= load & ~core_valid;
      core_valid <= core_valid | load;
    end
  end

  // The first bus after a core reset restarts the pipeline even without its flag.
  assign core_restart = loaded & (loaded_restart | first_load);
  assign core_clear   = loaded & loaded_clear;

endmodule
