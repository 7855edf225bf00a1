// Top level of Muscari-FEC, the multi-pass Viterbi and Reed-Solomon decoder for DVB-S and DSS.

// The pass count's default can be set by a define, because a simulation that instantiates the top
// without parameters (the two-pass derivative's testbench runs) can't override it.
`ifndef MUSCARI_NUM_PASSES
`define MUSCARI_NUM_PASSES 3
`endif

module muscari_fec
  import fec_regs_pkg::*;
#(
  parameter int NUM_PASSES = `MUSCARI_NUM_PASSES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // SOFT SYMBOLS
  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [2:0]  sym_i,
  input  logic [2:0]  sym_q,

  // TRANSPORT STREAM
  output logic [7:0]  ts_data,
  output logic        ts_valid,
  output logic        ts_start,
  output logic        ts_error,

  // APB
  input  logic [11:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  input  logic [3:0]  apb_strb,
  input  logic [2:0]  apb_prot,
  output logic        apb_ready,
  output logic [31:0] apb_rdata,
  output logic        apb_slverr,
  output logic        irq,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  localparam config_t CONFIG_RESET = config_reset(NUM_PASSES);
  localparam int      COUNT_BITS   = 32 + NUM_PASSES * 4 * 32;
  localparam int      REPORT_BITS  = 1 + STATUS_WIDTH + COUNT_BITS;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  fec_reset_sync u_reset_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  fec_reset_sync u_reset_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // REGISTERS
  config_t                          apb_config;
  logic                             send;
  logic                             send_restart;
  logic                             send_clear;
  logic                             send_ready;
  logic [GENERATION_WIDTH-1:0]      sent_generation;
  logic                             snapshot_first;
  logic                             snapshot_second;
  logic [GENERATION_WIDTH-1:0]      snapshot_generation;
  logic [REPORT_BITS-1:0]           snapshot;
  logic                             snapshot_missing;
  status_t                          snapshot_status;
  logic [31:0]                      snapshot_bit_errors;
  logic [NUM_PASSES-1:0][3:0][31:0] snapshot_counts;

  assign {snapshot_missing, snapshot_status, snapshot_bit_errors, snapshot_counts} = snapshot;

  fec_regs #(
    .NUM_PASSES (NUM_PASSES)
  ) u_regs (
    .pclk                (pclk),
    .presetn             (apb_rst_n),
    .test_mode           (test_mode),
    .apb_addr            (apb_addr),
    .apb_sel             (apb_sel),
    .apb_enable          (apb_enable),
    .apb_write           (apb_write),
    .apb_wdata           (apb_wdata),
    .apb_strb            (apb_strb),
    .apb_ready           (apb_ready),
    .apb_rdata           (apb_rdata),
    .apb_slverr          (apb_slverr),
    .irq                 (irq),
    .config_value        (apb_config),
    .send                (send),
    .send_restart        (send_restart),
    .send_clear          (send_clear),
    .send_ready          (send_ready),
    .sent_generation     (sent_generation),
    .snapshot_first      (snapshot_first),
    .snapshot_second     (snapshot_second),
    .snapshot_generation (snapshot_generation),
    .snapshot_missing    (snapshot_missing),
    .snapshot_status     (snapshot_status),
    .snapshot_bit_errors (snapshot_bit_errors),
    .snapshot_counts     (snapshot_counts)
  );

  // CONFIGURATION CROSSING
  config_t                     core_config;
  logic [GENERATION_WIDTH-1:0] core_generation;
  logic                        config_valid;
  logic                        config_restart;
  logic                        counter_clear;
  logic                        apb_running;

  fec_config_cdc #(
    .WIDTH            (CONFIG_WIDTH),
    .RESET_VALUE      (CONFIG_RESET),
    .GENERATION_WIDTH (GENERATION_WIDTH)
  ) u_config_cdc (
    .test_mode       (test_mode),
    .pclk            (pclk),
    .presetn         (apb_rst_n),
    .send            (send),
    .send_config     (apb_config),
    .send_restart    (send_restart),
    .send_clear      (send_clear),
    .send_ready      (send_ready),
    .generation      (sent_generation),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_config     (core_config),
    .core_generation (core_generation),
    .core_valid      (config_valid),
    .core_restart    (config_restart),
    .core_clear      (counter_clear),
    .apb_running     (apb_running)
  );

  // PASS STREAMS
  // Index k is pass k. Pass k + 1 reads delay line k and feedback path k.
  logic [2:0]  soft_x         [1:NUM_PASSES];
  logic [2:0]  soft_y         [1:NUM_PASSES];
  logic        in_valid       [1:NUM_PASSES];
  logic        pin_valid      [1:NUM_PASSES];
  logic        pin_bit        [1:NUM_PASSES];
  logic        ref_valid      [1:NUM_PASSES];
  logic        ref_pinned     [1:NUM_PASSES];
  logic [7:0]  ref_byte       [1:NUM_PASSES];
  logic        active         [1:NUM_PASSES];
  logic        dec_bit        [1:NUM_PASSES];
  logic        dec_valid      [1:NUM_PASSES];
  logic [9:0]  metric0        [1:NUM_PASSES];
  logic        out_byte_step  [1:NUM_PASSES];
  logic [7:0]  out_byte       [1:NUM_PASSES];
  logic [7:0]  out_index      [1:NUM_PASSES];
  logic [2:0]  out_group      [1:NUM_PASSES];
  logic [3:0]  out_branch     [1:NUM_PASSES];
  logic        out_framed     [1:NUM_PASSES];
  logic        out_decoded    [1:NUM_PASSES];
  logic        out_accepted   [1:NUM_PASSES];
  logic [1:0]  bit_errors     [1:NUM_PASSES];

  logic [NUM_PASSES-1:0]      result_valid;
  logic [NUM_PASSES-1:0]      result_accepted;
  logic [NUM_PASSES-1:0]      result_changed;
  logic [NUM_PASSES-1:0][4:0] result_bytes;

  // NODE SYNC
  logic                  step;
  logic [2:0]            sync_soft_x;
  logic [2:0]            sync_soft_y;
  logic [NUM_PASSES-1:0] erase_x;
  logic [NUM_PASSES-1:0] erase_y;
  logic                  pipe_restart;
  logic                  fr_locked;
  logic [10:0]           fr_byte;
  logic [2:0]            fr_bit;
  status_t               core_status;

  fec_sync #(
    .NUM_PASSES (NUM_PASSES)
  ) u_sync (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .config_valid     (config_valid),
    .config_restart   (config_restart),
    .std              (core_config.std),
    .rate_mask        (core_config.rate_mask),
    .dss_sync         (core_config.dss_sync),
    .fixed_enable     (core_config.fixed_enable),
    .fixed_rate       (core_config.fixed_rate),
    .fixed_phase      (core_config.fixed_phase),
    .fixed_mapping    (core_config.fixed_mapping),
    .lock_count       (core_config.lock_count),
    .loss_count       (core_config.loss_count),
    .hunt_dwell       (core_config.hunt_dwell),
    .node_threshold   (core_config.node_threshold),
    .sym_valid        (sym_valid),
    .sym_ready        (sym_ready),
    .sym_i            (sym_i),
    .sym_q            (sym_q),
    .step             (step),
    .soft_x           (sync_soft_x),
    .soft_y           (sync_soft_y),
    .erase_x          (erase_x),
    .erase_y          (erase_y),
    .pipe_restart     (pipe_restart),
    .dec_bit          (dec_bit[1]),
    .dec_valid        (dec_valid[1]),
    .metric0          (metric0[1]),
    .codeword_valid   (out_byte_step[1] && out_index[1] == 8'd0 && out_decoded[1]),
    .codeword_accepted(out_accepted[1]),
    .fr_locked        (fr_locked),
    .fr_byte          (fr_byte),
    .fr_bit           (fr_bit),
    .locked           (core_status.locked),
    .hyp_rate         (core_status.rate),
    .hyp_phase        (core_status.phase),
    .hyp_mapping      (core_status.mapping),
    .superframe_phase (core_status.superframe_phase)
  );

  // The first pass always decodes and takes its steps straight from node sync
  assign soft_x[1]     = sync_soft_x;
  assign soft_y[1]     = sync_soft_y;
  assign in_valid[1]   = 1'b1;
  assign pin_valid[1]  = 1'b0;
  assign pin_bit[1]    = 1'b0;
  assign ref_valid[1]  = 1'b0;
  assign ref_pinned[1] = 1'b0;
  assign ref_byte[1]   = '0;

  for (genvar k = 1; k <= NUM_PASSES; k++) begin : gen_pass
    assign active[k] = int'(core_config.active_passes) >= k;

    fec_pass #(
      .PASS (k)
    ) u_pass (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .test_mode       (test_mode),
      .active          (active[k]),
      .restart         (pipe_restart),
      .step            (step),
      .std             (core_config.std),
      .dss_sync        (core_config.dss_sync),
      .soft_x          (soft_x[k]),
      .soft_y          (soft_y[k]),
      .erase_x         (erase_x[k-1]),
      .erase_y         (erase_y[k-1]),
      .in_valid        (in_valid[k]),
      .pin_valid       (pin_valid[k]),
      .pin_bit         (pin_bit[k]),
      .ref_valid       (ref_valid[k]),
      .ref_pinned      (ref_pinned[k]),
      .ref_byte        (ref_byte[k]),
      .fr_locked       (fr_locked),
      .fr_byte         (fr_byte),
      .fr_bit          (fr_bit),
      .dec_bit         (dec_bit[k]),
      .dec_valid       (dec_valid[k]),
      .metric0         (metric0[k]),
      .out_byte_step   (out_byte_step[k]),
      .out_byte        (out_byte[k]),
      .out_index       (out_index[k]),
      .out_group       (out_group[k]),
      .out_branch      (out_branch[k]),
      .out_framed      (out_framed[k]),
      .out_decoded     (out_decoded[k]),
      .out_accepted    (out_accepted[k]),
      .result_valid    (result_valid[k-1]),
      .result_accepted (result_accepted[k-1]),
      .result_changed  (result_changed[k-1]),
      .result_bytes    (result_bytes[k-1])
    );
  end

  for (genvar k = 1; k < NUM_PASSES; k++) begin : gen_delay
    logic [2:0] delay_in_x;
    logic [2:0] delay_in_y;

    if (k == 1) begin : gen_head
      assign delay_in_x = sync_soft_x;
      assign delay_in_y = sync_soft_y;
    end else begin : gen_chain
      assign delay_in_x = soft_x[k];
      assign delay_in_y = soft_y[k];
    end

    fec_delay u_delay (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .restart    (pipe_restart),
      .step       (step),
      .in_soft_x  (delay_in_x),
      .in_soft_y  (delay_in_y),
      .out_soft_x (soft_x[k+1]),
      .out_soft_y (soft_y[k+1]),
      .fill_valid (in_valid[k+1])
    );
  end

  for (genvar k = 1; k < NUM_PASSES; k++) begin : gen_feedback
    fec_feedback u_feedback (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .restart        (pipe_restart),
      .step           (step),
      .active         (active[k+1]),
      .std            (core_config.std),
      .dss_sync       (core_config.dss_sync),
      .in_byte_step   (out_byte_step[k]),
      .in_byte        (out_byte[k]),
      .in_index       (out_index[k]),
      .in_group       (out_group[k]),
      .in_branch      (out_branch[k]),
      .in_framed      (out_framed[k]),
      .in_decoded     (out_decoded[k]),
      .in_accepted    (out_accepted[k]),
      .next_soft_x    (soft_x[k+1]),
      .next_soft_y    (soft_y[k+1]),
      .next_erase_x   (erase_x[k]),
      .next_erase_y   (erase_y[k]),
      .next_in_valid  (in_valid[k+1]),
      .pin_valid      (pin_valid[k+1]),
      .pin_bit        (pin_bit[k+1]),
      .ref_valid      (ref_valid[k+1]),
      .ref_pinned     (ref_pinned[k+1]),
      .ref_byte       (ref_byte[k+1]),
      .bit_errors     (bit_errors[k])
    );
  end

  // OUTPUT
  // The stream comes from the last active pass
  logic       last_byte_step;
  logic [7:0] last_byte;
  logic [7:0] last_index;
  logic [2:0] last_group;
  logic       last_framed;
  logic       last_decoded;
  logic       last_accepted;

  always_comb begin
    last_byte_step = out_byte_step[1];
    last_byte      = out_byte[1];
    last_index     = out_index[1];
    last_group     = out_group[1];
    last_framed    = out_framed[1];
    last_decoded   = out_decoded[1];
    last_accepted  = out_accepted[1];
    for (int k = 2; k <= NUM_PASSES; k++) begin
      if (int'(core_config.active_passes) == k) begin
        last_byte_step = out_byte_step[k];
        last_byte      = out_byte[k];
        last_index     = out_index[k];
        last_group     = out_group[k];
        last_framed    = out_framed[k];
        last_decoded   = out_decoded[k];
        last_accepted  = out_accepted[k];
      end
    end
  end

  fec_output u_output (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .restart           (pipe_restart),
    .std               (core_config.std),
    .descramble_enable (core_config.descramble_enable),
    .in_byte_step      (last_byte_step),
    .in_byte           (last_byte),
    .in_index          (last_index),
    .in_group          (last_group),
    .in_framed         (last_framed),
    .in_decoded        (last_decoded),
    .in_accepted       (last_accepted),
    .ts_data           (ts_data),
    .ts_valid          (ts_valid),
    .ts_start          (ts_start),
    .ts_error          (ts_error)
  );

  // COUNTERS
  logic [31:0]                      bit_error_count;
  logic [NUM_PASSES-1:0][3:0][31:0] pass_counts;

  fec_counters #(
    .NUM_PASSES (NUM_PASSES)
  ) u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .clear           (counter_clear),
    .result_valid    (result_valid),
    .result_accepted (result_accepted),
    .result_changed  (result_changed),
    .result_bytes    (result_bytes),
    .bit_errors      (bit_errors[1]),
    .bit_error_count (bit_error_count),
    .pass_counts     (pass_counts)
  );

  // STATUS CROSSING
  fec_status_cdc #(
    .WIDTH            (REPORT_BITS),
    .GENERATION_WIDTH (GENERATION_WIDTH)
  ) u_status_cdc (
    .test_mode           (test_mode),
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .apb_running         (apb_running),
    .core_generation     (core_generation),
    .core_status         ({~config_valid, core_status, bit_error_count, pass_counts}),
    .pclk                (pclk),
    .presetn             (apb_rst_n),
    .snapshot_generation (snapshot_generation),
    .snapshot            (snapshot),
    .snapshot_first      (snapshot_first),
    .snapshot_second     (snapshot_second)
  );

endmodule
