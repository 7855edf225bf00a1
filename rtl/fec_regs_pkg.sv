// Register map, reset values and crossing layouts of the APB register file.
package fec_regs_pkg;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID                 = 12'h000;
  localparam logic [11:0] ADDR_CONFIG             = 12'h004;
  localparam logic [11:0] ADDR_HYPOTHESIS         = 12'h008;
  localparam logic [11:0] ADDR_THRESHOLDS         = 12'h00C;
  localparam logic [11:0] ADDR_NODE_THRESHOLD     = 12'h010;
  localparam logic [11:0] ADDR_IRQ_ENABLE         = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS         = 12'h018;
  localparam logic [11:0] ADDR_STATUS             = 12'h01C;
  localparam logic [11:0] ADDR_COUNTER_CLEAR      = 12'h020;
  localparam logic [11:0] ADDR_CHANNEL_BIT_ERRORS = 12'h024;
  localparam logic [11:0] ADDR_PASS_COUNTERS      = 12'h040;

  localparam logic [31:0] ID_BASE = 32'h4D46_0300;

  // PASS COUNTER ORDER
  localparam int COUNT_CODEWORDS       = 0;
  localparam int COUNT_CORRECTED       = 1;
  localparam int COUNT_UNCORRECTABLE   = 2;
  localparam int COUNT_CORRECTED_BYTES = 3;

  localparam int GENERATION_WIDTH = 4;

  // CONFIGURATION BUS
  typedef struct packed {
    logic        std;
    logic        descramble_enable;
    logic [1:0]  active_passes;
    logic [5:0]  rate_mask;
    logic [7:0]  dss_sync;
    logic        fixed_enable;
    logic [2:0]  fixed_rate;
    logic [2:0]  fixed_phase;
    logic [2:0]  fixed_mapping;
    logic [3:0]  lock_count;
    logic [3:0]  loss_count;
    logic [7:0]  hunt_dwell;
    logic [15:0] node_threshold;
  } config_t;

  localparam int CONFIG_WIDTH = $bits(config_t);

  function automatic config_t config_reset(input int passes);
    config_t value;
    value                   = '0;
    value.descramble_enable = 1'b1;
    value.active_passes     = 2'(passes);
    value.rate_mask         = 6'h3F;
    value.dss_sync          = 8'h1D;
    value.lock_count        = 4'd2;
    value.loss_count        = 4'd3;
    value.hunt_dwell        = 8'd64;
    value.node_threshold    = 16'd560;
    return value;
  endfunction

  // STATUS SNAPSHOT
  typedef struct packed {
    logic       locked;
    logic [2:0] rate;
    logic [2:0] phase;
    logic [2:0] mapping;
    logic [2:0] superframe_phase;
  } status_t;

  localparam int STATUS_WIDTH = $bits(status_t);

endpackage
