// Depuncture, node sync and lock in front of pass 1.
module fec_sync #(parameter int NUM_PASSES = 3) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        config_valid,
  input  logic        config_restart,
  input  logic        std,
  input  logic [5:0]  rate_mask,
  input  logic [7:0]  dss_sync,
  input  logic        fixed_enable,
  input  logic [2:0]  fixed_rate,
  input  logic [2:0]  fixed_phase,
  input  logic [2:0]  fixed_mapping,
  input  logic [3:0]  lock_count,
  input  logic [3:0]  loss_count,
  input  logic [7:0]  hunt_dwell,
  input  logic [15:0] node_threshold,
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [2:0]  sym_i,
  input  logic [2:0]  sym_q,
  output logic        step,
  output logic [2:0]  soft_x,
  output logic [2:0]  soft_y,
  output logic [NUM_PASSES-1:0] erase_x,
  output logic [NUM_PASSES-1:0] erase_y,
  output logic        pipe_restart,
  input  logic        dec_bit,
  input  logic        dec_valid,
  input  logic [9:0]  metric0,
  input  logic        codeword_valid,
  input  logic        codeword_accepted,
  output logic        fr_locked,
  output logic [10:0] fr_byte,
  output logic [2:0]  fr_bit,
  output logic        locked,
  output logic [2:0]  hyp_rate,
  output logic [2:0]  hyp_phase,
  output logic [2:0]  hyp_mapping,
  output logic [2:0]  superframe_phase
);

  localparam logic [1:0] KIND_FIRST  = 2'd0;
  localparam logic [1:0] KIND_NEXT   = 2'd1;
  localparam logic [1:0] KIND_NEGATE = 2'd2;

  // RESTART CONTROL
  logic       config_seen;
  logic       config_start;
  logic       node_reject;
  logic       polarity_request;
  logic       loss_request;
  logic       dwell_request;
  logic       hypothesis_request;
  logic       restart_next;
  logic       restart_rewind;
  logic [1:0] restart_kind_next;
  logic [1:0] restart_kind;
  logic       load;
  logic       node_skip;
  logic       hunt_enable;

  assign config_start       = config_valid && (config_restart || !config_seen);
  assign hypothesis_request = node_reject || polarity_request || loss_request || dwell_request;

  // A request seen while a restart is under way was raised before it and is dropped.
  assign restart_next      = config_start || (hypothesis_request && !pipe_restart);
  assign restart_rewind    = restart_next && !config_start;

  // A dwell that runs out with the strobe that also moves to m ^ 2 wins.
  assign restart_kind_next = config_start ? KIND_FIRST : ((polarity_request && !dwell_request) ? KIND_NEGATE : KIND_NEXT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_seen  <= 1'b0;
      pipe_restart <= 1'b0;
      restart_kind <= KIND_FIRST;
      load         <= 1'b0;
      node_skip    <= 1'b0;
    end else begin
      config_seen  <= config_valid;
      pipe_restart <= restart_next;
      load         <= pipe_restart;
      if (restart_next)
        restart_kind <= restart_kind_next;
      if (pipe_restart)
        node_skip <= fixed_enable || (restart_kind == KIND_NEGATE);
    end
  end

  // HYPOTHESIS
  fec_sync_search u_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .load          (pipe_restart),
    .kind          (restart_kind),
    .std           (std),
    .rate_mask     (rate_mask),
    .fixed_enable  (fixed_enable),
    .fixed_rate    (fixed_rate),
    .fixed_phase   (fixed_phase),
    .fixed_mapping (fixed_mapping),
    .rate          (hyp_rate),
    .phase         (hyp_phase),
    .mapping       (hyp_mapping)
  );

  // DEPUNCTURE
  fec_sync_depuncture #(.NUM_PASSES(NUM_PASSES)) u_depuncture (
    .clk           (clk),
    .rst_n         (rst_n),
    .config_valid  (config_valid),
    .restart_next  (restart_next),
    .rewind        (restart_rewind),
    .restart       (pipe_restart),
    .restart_clear (restart_kind == KIND_FIRST),
    .load          (load),
    .rate          (hyp_rate),
    .phase         (hyp_phase),
    .mapping       (hyp_mapping),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_i         (sym_i),
    .sym_q         (sym_q),
    .step          (step),
    .soft_x        (soft_x),
    .soft_y        (soft_y),
    .erase_x       (erase_x),
    .erase_y       (erase_y)
  );

  // NODE TEST
  fec_sync_node u_node (
    .clk       (clk),
    .rst_n     (rst_n),
    .restart   (pipe_restart),
    .skip      (node_skip),
    .rate      (hyp_rate),
    .step      (step),
    .soft_x    (soft_x),
    .soft_y    (soft_y),
    .erase_x   (erase_x[0]),
    .erase_y   (erase_y[0]),
    .metric0   (metric0),
    .threshold (node_threshold),
    .passed    (hunt_enable),
    .reject    (node_reject)
  );

  // HUNT AND LOCK
  // A lock or a move to m ^ 2 on the dwell's last step loses to the dwell
  logic dwell_step_last;

  fec_sync_lock u_lock (
    .clk              (clk),
    .rst_n            (rst_n),
    .restart          (pipe_restart),
    .enable           (hunt_enable),
    .std              (std),
    .dss_sync         (dss_sync),
    .lock_count       (lock_count),
    .loss_count       (loss_count),
    .step             (step),
    .dec_bit          (dec_bit),
    .dec_valid        (dec_valid),
    .dwell_last       (dwell_step_last),
    .codeword_valid   (codeword_valid),
    .codeword_accepted(codeword_accepted),
    .locked           (locked),
    .frame_byte       (fr_byte),
    .frame_bit        (fr_bit),
    .superframe_phase (superframe_phase),
    .polarity_request (polarity_request),
    .loss_request     (loss_request)
  );

  assign fr_locked = locked;

  // DWELL
  // A hypothesis that passed the node test must lock within hunt_dwell * 1024 steps (0 acts as 1),
  // counted from the step after the test. The request leaves with the strobe of the last of them.
  logic [9:0] dwell_steps;
  logic [7:0] dwell_blocks;
  logic [7:0] dwell_limit;
  logic       dwell_done;
  logic       dwell_running;
  logic       dwell_last;

  assign dwell_limit   = (hunt_dwell == 8'd0) ? 8'd1 : hunt_dwell;
  assign dwell_running = hunt_enable && !locked && !fixed_enable && !dwell_done;
  assign dwell_last    = (dwell_steps == 10'd1023) && (dwell_blocks >= dwell_limit - 8'd1);
  assign dwell_step_last = dwell_running && step && dwell_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_steps   <= 10'd0;
      dwell_blocks  <= 8'd0;
      dwell_done    <= 1'b0;
      dwell_request <= 1'b0;
    end else if (pipe_restart) begin
      dwell_steps   <= 10'd0;
      dwell_blocks  <= 8'd0;
      dwell_done    <= 1'b0;
      dwell_request <= 1'b0;
    end else begin
      dwell_request <= 1'b0;
      if (dwell_running && step) begin
        {dwell_blocks, dwell_steps} <= {dwell_blocks, dwell_steps} + 18'd1;
        if (dwell_last) begin
          dwell_done    <= 1'b1;
          dwell_request <= 1'b1;
        end
      end
    end
  end

endmodule
