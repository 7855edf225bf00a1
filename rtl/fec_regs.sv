// APB4 register file of the decoder, with zero wait states in the pclk domain.
module fec_regs
  import fec_regs_pkg::*;
#(
  parameter int NUM_PASSES = 3
) (
  input  logic                             pclk,
  input  logic                             presetn,
  input  logic                             test_mode,

  // APB
  input  logic [11:0]                      apb_addr,
  input  logic                             apb_sel,
  input  logic                             apb_enable,
  input  logic                             apb_write,
  input  logic [31:0]                      apb_wdata,
  input  logic [3:0]                       apb_strb,
  output logic                             apb_ready,
  output logic [31:0]                      apb_rdata,
  output logic                             apb_slverr,
  output logic                             irq,

  // configuration crossing
  output config_t                          config_value,
  output logic                             send,
  output logic                             send_restart,
  output logic                             send_clear,
  input  logic                             send_ready,
  input  logic [GENERATION_WIDTH-1:0]      sent_generation,

  // status crossing
  input  logic                             snapshot_first,
  input  logic                             snapshot_second,
  input  logic [GENERATION_WIDTH-1:0]      snapshot_generation,
  input  logic                             snapshot_missing,
  input  status_t                          snapshot_status,
  input  logic [31:0]                      snapshot_bit_errors,
  input  logic [NUM_PASSES-1:0][3:0][31:0] snapshot_counts
);

  localparam config_t CONFIG_RESET = config_reset(NUM_PASSES);

  logic [1:0]                       irq_enable;
  logic [1:0]                       irq_status;
  logic [1:0]                       irq_set;
  logic [1:0]                       irq_clear;
  status_t                          status;
  logic [31:0]                      bit_errors;
  logic [NUM_PASSES-1:0][3:0][31:0] counts;
  logic                             unsent;          // registers differ from the bus last sent
  logic                             restart_pending;
  logic                             clear_pending;
  logic [GENERATION_WIDTH-1:0]      arriving_generation;
  logic                             arriving_missing;
  logic                             accept;
  logic                             counts_clk;
  logic                             compare;
  logic                             accepted_locked;
  logic                             accepted_once;
  logic                             previous_locked;
  logic [31:0]                      previous_uncorrectable;
  logic [31:0]                      last_uncorrectable;
  logic [1:0]                       last_pass;

  // APB PHASES
  logic        setup;
  logic        decode;
  logic        complete;
  logic        write_access;
  logic [31:0] read_value;
  logic        address_error;
  logic        read_only;

  assign setup        = apb_sel & ~apb_enable;
  assign decode       = setup | (apb_sel & apb_enable & ~apb_ready);
  assign complete     = apb_sel & apb_enable & apb_ready;
  assign write_access = complete & apb_write;

  // An access phase whose setup came before the reset ended is held one cycle here and then
  // completes with the data decoded in that cycle.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_ready <= 1'b0;
    end else begin
      apb_ready <= decode;
    end
  end

  // READ DECODE
  logic        counter_address;
  logic [1:0]  counter_pass;
  logic [1:0]  counter_kind;

  assign counter_address = apb_addr[11:6] == ADDR_PASS_COUNTERS[11:6]
                         && apb_addr[1:0] == 2'b00
                         && int'(apb_addr[5:4]) < NUM_PASSES;
  assign counter_pass    = apb_addr[5:4];
  assign counter_kind    = apb_addr[3:2];

  always_comb begin
    read_value    = '0;
    address_error = 1'b0;
    read_only     = 1'b0;
    case (apb_addr)
      ADDR_ID: begin
        read_value = ID_BASE | 32'(NUM_PASSES);
        read_only  = 1'b1;
      end
      ADDR_CONFIG: begin
        read_value[0]     = config_value.std;
        read_value[1]     = config_value.descramble_enable;
        read_value[3:2]   = config_value.active_passes;
        read_value[13:8]  = config_value.rate_mask;
        read_value[23:16] = config_value.dss_sync;
      end
      ADDR_HYPOTHESIS: begin
        read_value[0]     = config_value.fixed_enable;
        read_value[6:4]   = config_value.fixed_rate;
        read_value[10:8]  = config_value.fixed_phase;
        read_value[14:12] = config_value.fixed_mapping;
      end
      ADDR_THRESHOLDS: begin
        read_value[3:0]   = config_value.lock_count;
        read_value[7:4]   = config_value.loss_count;
        read_value[15:8]  = config_value.hunt_dwell;
      end
      ADDR_NODE_THRESHOLD: begin
        read_value[15:0]  = config_value.node_threshold;
      end
      ADDR_IRQ_ENABLE: begin
        read_value[1:0]   = irq_enable;
      end
      ADDR_IRQ_STATUS: begin
        read_value[1:0]   = irq_status;
      end
      ADDR_STATUS: begin
        read_value[0]     = status.locked;
        read_value[1]     = unsent | ~send_ready;
        read_value[6:4]   = status.rate;
        read_value[10:8]  = status.phase;
        read_value[14:12] = status.mapping;
        read_value[18:16] = status.superframe_phase;
        read_only         = 1'b1;
      end
      ADDR_COUNTER_CLEAR: begin
        read_value        = '0;
      end
      ADDR_CHANNEL_BIT_ERRORS: begin
        read_value        = bit_errors;
        read_only         = 1'b1;
      end
      default: begin
        if (counter_address) begin
          for (int pass = 0; pass < NUM_PASSES; pass++) begin
            if (int'(counter_pass) == pass) begin
              read_value = counts[pass][counter_kind];
            end
          end
          read_only = 1'b1;
        end else begin
          address_error = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_rdata  <= '0;
      apb_slverr <= 1'b0;
    end else if (decode) begin
      apb_rdata  <= apb_write ? 32'd0 : read_value;
      apb_slverr <= address_error | (apb_write & read_only);
    end
  end

  // WRITES
  logic       write_config;
  logic       write_hypothesis;
  logic       write_thresholds;
  logic       write_node;
  logic       write_irq_enable;
  logic       write_irq_status;
  logic       write_clear;
  logic       restart_write;
  logic       update_write;
  logic [1:0] active_written;

  assign write_config     = write_access && apb_addr == ADDR_CONFIG;
  assign write_hypothesis = write_access && apb_addr == ADDR_HYPOTHESIS;
  assign write_thresholds = write_access && apb_addr == ADDR_THRESHOLDS;
  assign write_node       = write_access && apb_addr == ADDR_NODE_THRESHOLD;
  assign write_irq_enable = write_access && apb_addr == ADDR_IRQ_ENABLE;
  assign write_irq_status = write_access && apb_addr == ADDR_IRQ_STATUS;
  assign write_clear      = write_access && apb_addr == ADDR_COUNTER_CLEAR && apb_strb[0] && apb_wdata[0];
  assign restart_write    = write_config | write_hypothesis;
  assign update_write     = restart_write | write_thresholds | write_node | write_clear;

  // Zero selects one pass and counts above the build are clamped
  always_comb begin
    active_written = apb_wdata[3:2];
    if (active_written == 2'd0) begin
      active_written = 2'd1;
    end else if (int'(active_written) > NUM_PASSES) begin
      active_written = 2'(NUM_PASSES);
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      config_value <= CONFIG_RESET;
    end else begin
      if (write_config && apb_strb[0]) begin
        config_value.std               <= apb_wdata[0];
        config_value.descramble_enable <= apb_wdata[1];
        config_value.active_passes     <= active_written;
      end
      if (write_config && apb_strb[1]) begin
        config_value.rate_mask <= apb_wdata[13:8];
      end
      if (write_config && apb_strb[2]) begin
        config_value.dss_sync <= apb_wdata[23:16];
      end
      if (write_hypothesis && apb_strb[0]) begin
        config_value.fixed_enable <= apb_wdata[0];
        config_value.fixed_rate   <= apb_wdata[6:4];
      end
      if (write_hypothesis && apb_strb[1]) begin
        config_value.fixed_phase   <= apb_wdata[10:8];
        config_value.fixed_mapping <= apb_wdata[14:12];
      end
      if (write_thresholds && apb_strb[0]) begin
        config_value.lock_count <= (apb_wdata[3:0] == 4'd0) ? 4'd1 : apb_wdata[3:0];
        config_value.loss_count <= (apb_wdata[7:4] == 4'd0) ? 4'd1 : apb_wdata[7:4];
      end
      if (write_thresholds && apb_strb[1]) begin
        config_value.hunt_dwell <= apb_wdata[15:8];
      end
      if (write_node && apb_strb[0]) begin
        config_value.node_threshold[7:0] <= apb_wdata[7:0];
      end
      if (write_node && apb_strb[1]) begin
        config_value.node_threshold[15:8] <= apb_wdata[15:8];
      end
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_enable <= '0;
    end else if (write_irq_enable && apb_strb[0]) begin
      irq_enable <= apb_wdata[1:0];
    end
  end

  // CONFIGURATION SEND
  // After an APB reset the whole bus goes out with a restart. A snapshot that says the core has
  // no configuration (it was reset alone) asks for the bus again, without a restart of its own.
  assign send         = unsent & send_ready;
  assign send_restart = restart_pending;
  assign send_clear   = clear_pending;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      unsent          <= 1'b1;
      restart_pending <= 1'b1;
      clear_pending   <= 1'b0;
    end else begin
      unsent          <= (unsent & ~send) | update_write | (snapshot_second & arriving_missing);
      restart_pending <= (restart_pending & ~send) | restart_write;
      clear_pending   <= (clear_pending & ~send) | write_clear;
    end
  end

  // SNAPSHOT ACCEPTANCE
  // Generation and missing flag are taken in the first cycle, the rest in the second, so that
  // every register loaded from the core bus has an enable that comes from the synchronizer alone.
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      arriving_generation <= '0;
      arriving_missing    <= 1'b0;
    end else if (snapshot_first) begin
      arriving_generation <= snapshot_generation;
      arriving_missing    <= snapshot_missing;
    end
  end

  assign accept = snapshot_second
                & (arriving_generation == sent_generation)
                & ~restart_pending
                & ~clear_pending;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      status <= '0;
    end else if (restart_write) begin
      status <= '0;
    end else if (accept) begin
      status <= snapshot_status;
    end
  end

  fec_clock_gate u_counts_gate (
    .clk         (pclk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (counts_clk)
  );

  always_ff @(posedge counts_clk or negedge presetn) begin
    if (!presetn) begin
      accepted_locked <= 1'b0;
      bit_errors      <= '0;
      counts          <= '0;
    end else begin
      accepted_locked <= snapshot_status.locked;
      bit_errors      <= snapshot_bit_errors;
      counts          <= snapshot_counts;
    end
  end

  // INTERRUPTS
  // The last accepted values are kept for one cycle and compared with the new ones. The first
  // snapshot after an APB reset has nothing to be compared with.
  assign last_pass = config_value.active_passes - 2'd1;

  always_comb begin
    last_uncorrectable = counts[0][COUNT_UNCORRECTABLE];
    for (int pass = 1; pass < NUM_PASSES; pass++) begin
      if (int'(last_pass) == pass) begin
        last_uncorrectable = counts[pass][COUNT_UNCORRECTABLE];
      end
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      accepted_once          <= 1'b0;
      compare                <= 1'b0;
      previous_locked        <= 1'b0;
      previous_uncorrectable <= '0;
    end else begin
      accepted_once <= accepted_once | accept;
      compare       <= accept & accepted_once;
      if (accept) begin
        previous_locked        <= accepted_locked;
        previous_uncorrectable <= last_uncorrectable;
      end
    end
  end

  assign irq_set[0] = compare & (accepted_locked != previous_locked);
  assign irq_set[1] = compare & (last_uncorrectable != previous_uncorrectable);
  assign irq_clear  = (write_irq_status && apb_strb[0]) ? apb_wdata[1:0] : 2'b00;

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq        <= |(irq_status & irq_enable);
    end
  end

endmodule
