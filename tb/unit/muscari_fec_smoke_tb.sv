`timescale 1ns / 1ps

module muscari_fec_smoke_tb;

  import fec_regs_pkg::*;

  parameter int PASSES = 3;

  localparam real CLK_HALF  = 3.846;
  localparam real PCLK_HALF = 10.0;

  // DUT
  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        sym_valid;
  logic        sym_ready;
  logic [2:0]  sym_i;
  logic [2:0]  sym_q;
  logic [7:0]  ts_data;
  logic        ts_valid;
  logic        ts_start;
  logic        ts_error;
  logic [11:0] apb_addr;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [31:0] apb_wdata;
  logic [3:0]  apb_strb;
  logic [2:0]  apb_prot;
  logic        apb_ready;
  logic [31:0] apb_rdata;
  logic        apb_slverr;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  muscari_fec #(
    .NUM_PASSES (PASSES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_i      (sym_i),
    .sym_q      (sym_q),
    .ts_data    (ts_data),
    .ts_valid   (ts_valid),
    .ts_start   (ts_start),
    .ts_error   (ts_error),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_prot   (apb_prot),
    .apb_ready  (apb_ready),
    .apb_rdata  (apb_rdata),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // CHECKS
  int  failures;
  int  checks;
  bit  wrong;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("check failed: %s", what);
    end
  endtask

  task automatic check_value(input logic [31:0] seen, input logic [31:0] expected, input string what);
    check(seen === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, expected));
  endtask

  // APB MASTER
  task automatic apb_idle();
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    apb_strb   = '0;
  endtask

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strb, output logic [31:0] rdata, output logic slverr);
    int waits;
    @(posedge pclk);
    #1;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    apb_strb   = write ? strb : 4'b0000;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waits      = 0;
    @(negedge pclk);
    while (!apb_ready) begin
      waits++;
      if (waits > 4) begin
        check(1'b0, $sformatf("apb_ready never rose at 0x%03h", addr));
        break;
      end
      @(negedge pclk);
    end
    check(waits == 0, $sformatf("wait states at 0x%03h", addr));
    rdata  = apb_rdata;
    slverr = apb_slverr;
    @(posedge pclk);
    #1;
    apb_idle();
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata, output logic slverr);
    apb_transfer(1'b0, addr, '0, 4'b0000, rdata, slverr);
  endtask

  task automatic apb_write_strb(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                                output logic slverr);
    logic [31:0] unused;
    apb_transfer(1'b1, addr, wdata, strb, unused, slverr);
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb = 4'b1111);
    logic slverr;
    apb_write_strb(addr, wdata, strb, slverr);
    check(!slverr, $sformatf("slverr on a write to 0x%03h", addr));
  endtask

  // A write that a reset may cut: waits are allowed and the response is not judged
  task automatic apb_write_racing(input logic [11:0] addr, input logic [31:0] wdata);
    int waits;
    @(posedge pclk);
    #1;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = 1'b1;
    apb_addr   = addr;
    apb_wdata  = wdata;
    apb_strb   = 4'b1111;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    waits      = 0;
    @(negedge pclk);
    while (!apb_ready && waits < 20) begin
      waits++;
      @(negedge pclk);
    end
    check(apb_ready, "a cut write never completed");
    @(posedge pclk);
    #1;
    apb_idle();
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic        slverr;
    apb_read(addr, rdata, slverr);
    check(!slverr, $sformatf("slverr on a read of %s", what));
    check_value(rdata, expected, what);
  endtask

  task automatic read_error(input logic [11:0] addr);
    logic [31:0] rdata;
    logic        slverr;
    apb_read(addr, rdata, slverr);
    check(slverr, $sformatf("no slverr on a read of 0x%03h", addr));
    check_value(rdata, 32'd0, $sformatf("read of unmapped 0x%03h", addr));
  endtask

  task automatic write_error(input logic [11:0] addr);
    logic slverr;
    apb_write_strb(addr, 32'hFFFF_FFFF, 4'b1111, slverr);
    check(slverr, $sformatf("no slverr on a write to 0x%03h", addr));
  endtask

  // Wait until STATUS says the core holds the last configuration
  task automatic wait_acknowledged(input string what);
    logic [31:0] rdata;
    logic        slverr;
    int          polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, rdata, slverr);
      polls++;
    end while (rdata[1] && polls < 100);
    check(!rdata[1], $sformatf("configuration still pending after %0d polls (%s)", polls, what));
  endtask

  // EXPECTED CONFIGURATION
  function automatic logic [31:0] config_word(input config_t value);
    logic [31:0] word;
    word        = '0;
    word[0]     = value.std;
    word[1]     = value.descramble_enable;
    word[3:2]   = value.active_passes;
    word[13:8]  = value.rate_mask;
    word[23:16] = value.dss_sync;
    return word;
  endfunction

  function automatic logic [31:0] hypothesis_word(input config_t value);
    logic [31:0] word;
    word        = '0;
    word[0]     = value.fixed_enable;
    word[6:4]   = value.fixed_rate;
    word[10:8]  = value.fixed_phase;
    word[14:12] = value.fixed_mapping;
    return word;
  endfunction

  function automatic logic [31:0] thresholds_word(input config_t value);
    return {16'd0, value.hunt_dwell, value.loss_count, value.lock_count};
  endfunction

  task automatic read_config(input config_t expected, input string what);
    read_expect(ADDR_CONFIG, config_word(expected), {what, " CONFIG"});
    read_expect(ADDR_HYPOTHESIS, hypothesis_word(expected), {what, " HYPOTHESIS"});
    read_expect(ADDR_THRESHOLDS, thresholds_word(expected), {what, " THRESHOLDS"});
    read_expect(ADDR_NODE_THRESHOLD, {16'd0, expected.node_threshold}, {what, " NODE_THRESHOLD"});
  endtask

  // Both sides must hold the same configuration once the crossing is quiet. A core reset alone is
  // seen by the registers only through a snapshot, so the wait for the core copy is bounded by
  // cycles rather than by STATUS.
  task automatic check_core_config(input config_t expected, input string what);
    int cycles;
    wait_acknowledged(what);
    cycles = 0;
    while (dut.config_valid !== 1'b1 && cycles < 400) begin
      @(posedge clk);
      cycles++;
    end
    wait_acknowledged(what);
    repeat (4) @(posedge clk);
    check(dut.config_valid === 1'b1, {what, ": core holds no configuration"});
    check(dut.core_config === expected,
          $sformatf("%s: core configuration 0x%015h, expected 0x%015h", what, dut.core_config, expected));
  endtask

  task automatic write_config(input config_t value);
    write_ok(ADDR_CONFIG, config_word(value));
    write_ok(ADDR_HYPOTHESIS, hypothesis_word(value));
    write_ok(ADDR_THRESHOLDS, thresholds_word(value));
    write_ok(ADDR_NODE_THRESHOLD, {16'd0, value.node_threshold});
  endtask

  // RESET MONITORS
  // apb_ready must stay low from presetn low until two pclk edges after it rises, and no symbol
  // may be taken while the core is in reset or has no configuration.
  int apb_reset_cycles;
  int ready_in_reset;
  int symbol_without_config;
  int unknown_outputs;
  bit check_unknown;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_reset_cycles <= 0;
    end else if (apb_reset_cycles < 3) begin
      apb_reset_cycles <= apb_reset_cycles + 1;
    end
  end

  always @(negedge pclk) begin
    if ($realtime > 1.0 && (!presetn || apb_reset_cycles < 2) && apb_ready !== 1'b0) begin
      ready_in_reset++;
      $display("apb_ready high in reset at %t", $realtime);
    end
  end

  always @(negedge clk) begin
    if ($realtime > 1.0 && (!rst_n || dut.config_valid !== 1'b1) && sym_ready !== 1'b0) begin
      symbol_without_config++;
      $display("sym_ready high without a configuration at %t", $realtime);
    end
  end

  always @(negedge clk) begin
    if (check_unknown) begin
      if ($isunknown({sym_ready, ts_data, ts_valid, ts_start, ts_error, scan_out})) begin
        unknown_outputs++;
      end
    end
  end

  always @(negedge pclk) begin
    if (check_unknown) begin
      if ($isunknown({apb_ready, apb_rdata, apb_slverr, irq})) begin
        unknown_outputs++;
      end
    end
  end

  // SYMBOL SOURCE
  bit random_symbols;
  int symbols_taken;

  always @(posedge clk) begin
    if (sym_valid && sym_ready === 1'b1) begin
      symbols_taken++;
    end
    if (random_symbols) begin
      #0.5;
      sym_i = 3'($urandom_range(0, 7));
      sym_q = 3'($urandom_range(0, 7));
    end
  end

  // RESET SEQUENCES
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #0.5;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #0.5;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    #2;
    presetn = 1'b1;
  endtask

  // TEST SEQUENCE
  config_t defaults;
  config_t written;
  config_t expected;
  logic [31:0] rdata;
  logic        slverr;

  initial begin
    failures  = 0;
    checks    = 0;
    wrong     = $test$plusargs("wrong");
    random_symbols = 1'b0;
    symbols_taken  = 0;
    defaults  = config_reset(PASSES);
    check_unknown = 1'b0;

    rst_n     = 1'b0;
    presetn   = 1'b0;
    sym_valid = 1'b0;
    sym_i     = '0;
    sym_q     = '0;
    apb_prot  = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    apb_idle();

    // POWER-ON RESET
    repeat (6) @(posedge pclk);
    check(apb_ready === 1'b0, "apb_ready low in reset");
    check(sym_ready === 1'b0, "sym_ready low in reset");
    #3;
    rst_n   = 1'b1;
    #5;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    check_unknown = 1'b1;

    // RESET VALUES
    read_expect(ADDR_ID, ID_BASE | PASSES, "ID");
    if (wrong) begin
      read_expect(ADDR_CONFIG, config_word(defaults) ^ 32'h0000_0100, "CONFIG with a wrong expectation");
    end else begin
      read_expect(ADDR_CONFIG, config_word(defaults), "CONFIG");
    end
    read_expect(ADDR_HYPOTHESIS, 32'h0000_0000, "HYPOTHESIS");
    read_expect(ADDR_THRESHOLDS, 32'h0000_4032, "THRESHOLDS");
    read_expect(ADDR_NODE_THRESHOLD, 32'd560, "NODE_THRESHOLD");
    read_expect(ADDR_IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
    read_expect(ADDR_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    read_expect(ADDR_COUNTER_CLEAR, 32'd0, "COUNTER_CLEAR");
    wait_acknowledged("power-on");
    apb_read(ADDR_STATUS, rdata, slverr);
    check(!slverr, "slverr on STATUS");
    check(rdata[31:19] == 0 && rdata[15] == 0 && rdata[11] == 0 && rdata[7] == 0 && rdata[3:0] == 0,
          $sformatf("STATUS reserved bits, lock or pending set: 0x%08h", rdata));
    read_expect(ADDR_CHANNEL_BIT_ERRORS, 32'd0, "CHANNEL_BIT_ERRORS");
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int kind = 0; kind < 4; kind++) begin
        read_expect(ADDR_PASS_COUNTERS + 12'(16 * pass + 4 * kind), 32'd0,
                    $sformatf("pass %0d counter %0d", pass + 1, kind));
      end
    end
    check_core_config(defaults, "power-on");
    check(config_word(defaults) == (PASSES == 3 ? 32'h001D_3F0E : 32'h001D_3F0A), "CONFIG reset value");
    $display("reset values: %0d checks, %0d failures", checks, failures);

    // UNMAPPED AND READ-ONLY
    read_error(12'h028);
    read_error(12'h03C);
    read_error(12'h006);
    read_error(12'hFFC);
    read_error(ADDR_PASS_COUNTERS + 12'(16 * PASSES));
    write_error(12'h028);
    write_error(ADDR_ID);
    write_error(ADDR_STATUS);
    write_error(ADDR_CHANNEL_BIT_ERRORS);
    write_error(ADDR_PASS_COUNTERS + 12'h8);
    read_expect(ADDR_ID, ID_BASE | PASSES, "ID after a write");
    read_config(defaults, "after ignored writes");

    // WRITES AND READ-BACK
    written                   = defaults;
    written.std               = 1'b1;
    written.descramble_enable = 1'b0;
    written.active_passes     = 2'd2;
    written.rate_mask         = 6'h15;
    written.dss_sync          = 8'hA5;
    written.fixed_enable      = 1'b1;
    written.fixed_rate        = 3'd5;
    written.fixed_phase       = 3'd6;
    written.fixed_mapping     = 3'd4;
    written.lock_count        = 4'd7;
    written.loss_count        = 4'd9;
    written.hunt_dwell        = 8'hC3;
    written.node_threshold    = 16'hBEEF;
    write_config(written);
    read_config(written, "written");
    check_core_config(written, "written");

    // Every data bit of every field, all ones then all zeros
    write_ok(ADDR_CONFIG, 32'hFFFF_FFFF);
    expected                   = written;
    expected.std               = 1'b1;
    expected.descramble_enable = 1'b1;
    expected.active_passes     = 2'(PASSES);
    expected.rate_mask         = 6'h3F;
    expected.dss_sync          = 8'hFF;
    read_expect(ADDR_CONFIG, config_word(expected), "CONFIG all ones");
    write_ok(ADDR_CONFIG, 32'h0000_0000);
    expected.std               = 1'b0;
    expected.descramble_enable = 1'b0;
    expected.active_passes     = 2'd1;
    expected.rate_mask         = 6'h00;
    expected.dss_sync          = 8'h00;
    read_expect(ADDR_CONFIG, config_word(expected), "CONFIG all zeros, one pass");
    write_ok(ADDR_HYPOTHESIS, 32'hFFFF_FFFF);
    read_expect(ADDR_HYPOTHESIS, 32'h0000_7771, "HYPOTHESIS all ones");
    write_ok(ADDR_THRESHOLDS, 32'hFFFF_FFFF);
    read_expect(ADDR_THRESHOLDS, 32'h0000_FFFF, "THRESHOLDS all ones");
    write_ok(ADDR_THRESHOLDS, 32'h0000_0000);
    read_expect(ADDR_THRESHOLDS, 32'h0000_0011, "THRESHOLDS zero counts read as 1");
    write_ok(ADDR_NODE_THRESHOLD, 32'hFFFF_FFFF);
    read_expect(ADDR_NODE_THRESHOLD, 32'h0000_FFFF, "NODE_THRESHOLD all ones");
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(ADDR_IRQ_ENABLE, 32'h0000_0003, "IRQ_ENABLE all ones");
    write_ok(ADDR_IRQ_ENABLE, 32'h0000_0000);
    read_expect(ADDR_IRQ_ENABLE, 32'h0000_0000, "IRQ_ENABLE zero");
    write_ok(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_IRQ_STATUS, 32'h0000_0000, "IRQ_STATUS after W1C");
    write_ok(ADDR_CONFIG, 32'h0000_0008);
    read_expect(ADDR_CONFIG, 32'h0000_0000 | (32'(PASSES > 2 ? 2 : PASSES) << 2), "CONFIG two passes");
    write_ok(ADDR_CONFIG, 32'h0000_000C);
    read_expect(ADDR_CONFIG, 32'(PASSES) << 2, "CONFIG three passes clamped");

    // Byte strobes
    write_config(written);
    write_ok(ADDR_CONFIG, 32'h0033_2A00, 4'b0010);
    expected           = written;
    expected.rate_mask = 6'h2A;
    read_expect(ADDR_CONFIG, config_word(expected), "CONFIG byte 1 only");
    write_ok(ADDR_CONFIG, 32'h0033_0000, 4'b0100);
    expected.dss_sync = 8'h33;
    read_expect(ADDR_CONFIG, config_word(expected), "CONFIG byte 2 only");
    write_ok(ADDR_CONFIG, 32'hFFFF_FFFF, 4'b0000);
    read_expect(ADDR_CONFIG, config_word(expected), "CONFIG without strobes");
    write_ok(ADDR_HYPOTHESIS, 32'h0000_1200, 4'b0010);
    expected.fixed_phase   = 3'd2;
    expected.fixed_mapping = 3'd1;
    read_expect(ADDR_HYPOTHESIS, hypothesis_word(expected), "HYPOTHESIS byte 1 only");
    write_ok(ADDR_THRESHOLDS, 32'h0000_5A00, 4'b0010);
    expected.hunt_dwell = 8'h5A;
    read_expect(ADDR_THRESHOLDS, thresholds_word(expected), "THRESHOLDS byte 1 only");
    write_ok(ADDR_NODE_THRESHOLD, 32'h0000_0042, 4'b0001);
    expected.node_threshold = 16'hBE42;
    read_expect(ADDR_NODE_THRESHOLD, {16'd0, expected.node_threshold}, "NODE_THRESHOLD byte 0 only");
    check_core_config(expected, "after strobed writes");
    // Counter clear, with symbols stopped so that nothing counts after it
    sym_valid = 1'b1;
    repeat (2000) @(posedge clk);
    sym_valid = 1'b0;
    repeat (200) @(posedge clk);
    apb_read(ADDR_CHANNEL_BIT_ERRORS, rdata, slverr);
    $display("channel bit errors before the clear: %0d", rdata);
    write_ok(ADDR_COUNTER_CLEAR, 32'h0000_0000);
    repeat (40) @(posedge pclk);
    read_expect(ADDR_CHANNEL_BIT_ERRORS, rdata, "CHANNEL_BIT_ERRORS after a write of 0 to COUNTER_CLEAR");
    write_ok(ADDR_COUNTER_CLEAR, 32'h0000_0001);
    check_core_config(expected, "after a counter clear");
    repeat (40) @(posedge pclk);
    read_expect(ADDR_CHANNEL_BIT_ERRORS, 32'd0, "CHANNEL_BIT_ERRORS after a clear");
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int kind = 0; kind < 4; kind++) begin
        read_expect(ADDR_PASS_COUNTERS + 12'(16 * pass + 4 * kind), 32'd0,
                    $sformatf("pass %0d counter %0d after a clear", pass + 1, kind));
      end
    end
    sym_valid = 1'b1;
    $display("registers: %0d checks, %0d failures", checks, failures);

    // STATUS AT A RESTARTING WRITE
    write_ok(ADDR_HYPOTHESIS, hypothesis_word(expected));
    apb_read(ADDR_STATUS, rdata, slverr);
    check(rdata[1], "STATUS pending right after a write");
    check(rdata[18:4] == 0 && rdata[0] == 0, $sformatf("STATUS fields not cleared at a write: 0x%08h", rdata));
    wait_acknowledged("fixed hypothesis");
    repeat (20) @(posedge pclk);
    apb_read(ADDR_STATUS, rdata, slverr);
    check(rdata[6:4] == expected.fixed_rate && rdata[10:8] == expected.fixed_phase
          && rdata[14:12] == expected.fixed_mapping,
          $sformatf("STATUS does not show the fixed hypothesis: 0x%08h", rdata));

    // CORE RESET ALONE
    core_reset(4);
    check_core_config(expected, "core reset alone");
    read_config(expected, "core reset alone");

    // APB RESET ALONE
    apb_reset(4);
    repeat (3) @(posedge pclk);
    read_config(defaults, "APB reset alone");
    check_core_config(defaults, "APB reset alone");

    // BOTH RESETS
    write_config(written);
    check_core_config(written, "before both resets");
    fork
      core_reset(4);
      apb_reset(4);
    join
    repeat (3) @(posedge pclk);
    read_config(defaults, "both resets");
    check_core_config(defaults, "both resets");
    $display("resets: %0d checks, %0d failures", checks, failures);

    // RESETS IN EACH CYCLE OF A CROSSING
    // A CONFIG write starts, and a reset of one side or both hits it in each half cycle of pclk
    // while the bus crosses. The core must end on what the registers read.
    for (int delay = 0; delay < 16; delay++) begin
      for (int which = 0; which < 3; which++) begin
        write_config(written);
        check_core_config(written, "before a crossing reset");
        fork
          apb_write_racing(ADDR_CONFIG, config_word(defaults));
          begin
            repeat (2 + delay / 2) @(posedge pclk);
            if (delay % 2 == 1) begin
              #7;
            end
            case (which)
              0: core_reset(4);
              1: apb_reset(4);
              default: fork
                core_reset(4);
                apb_reset(4);
              join
            endcase
          end
        join
        repeat (3) @(posedge pclk);
        if (which == 0) begin
          expected                   = written;
          expected.std               = defaults.std;
          expected.descramble_enable = defaults.descramble_enable;
          expected.active_passes     = defaults.active_passes;
          expected.rate_mask         = defaults.rate_mask;
          expected.dss_sync          = defaults.dss_sync;
        end else begin
          expected = defaults;
        end
        read_config(expected, $sformatf("reset %0d at crossing delay %0d", which, delay));
        check_core_config(expected, $sformatf("reset %0d at crossing delay %0d", which, delay));
      end
    end
    $display("crossing resets: %0d checks, %0d failures", checks, failures);

    // ACCESS IN THE FIRST CYCLE AFTER AN APB RESET
    // An access phase that starts during the reset waits one cycle once the reset has ended
    @(posedge pclk);
    #2;
    presetn    = 1'b0;
    apb_sel    = 1'b1;
    apb_enable = 1'b1;
    apb_write  = 1'b0;
    apb_addr   = ADDR_ID;
    repeat (4) @(posedge pclk);
    #2;
    presetn = 1'b1;
    begin
      int low_cycles;
      low_cycles = 0;
      @(negedge pclk);
      while (!apb_ready && low_cycles < 10) begin
        low_cycles++;
        @(negedge pclk);
      end
      check(low_cycles == 3, $sformatf("apb_ready low for %0d cycles after release, expected 3", low_cycles));
      check_value(apb_rdata, ID_BASE | PASSES, "ID read across the reset release");
      check(!apb_slverr, "slverr on the read across the release");
      @(posedge pclk);
      #1;
      apb_idle();
    end

    // A setup phase in the first cycle the internal reset is released completes without a wait
    @(posedge pclk);
    #2;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #2;
    presetn = 1'b1;
    @(posedge pclk);
    read_expect(ADDR_THRESHOLDS, 32'h0000_4032, "THRESHOLDS in the first cycle after reset");
    check_core_config(defaults, "after the release accesses");

    // TWO WRITES IN FLIGHT
    write_ok(ADDR_NODE_THRESHOLD, 32'h0000_1234);
    write_ok(ADDR_NODE_THRESHOLD, 32'h0000_4321);
    expected                = defaults;
    expected.node_threshold = 16'h4321;
    check_core_config(expected, "two quick writes");

    // FOUR-STATE
    // Random symbols on a fixed rate 1/2 hypothesis for three delay-line lengths, so that every
    // memory of the last pass is read before it has been written
    write_ok(ADDR_THRESHOLDS, 32'h0000_FF11);
    write_ok(ADDR_HYPOTHESIS, 32'h0000_0001);
    wait_acknowledged("four-state run");
    symbols_taken  = 0;
    random_symbols = 1'b1;
    sym_valid      = 1'b1;
    repeat (3 * 21568 + 4000) @(posedge clk);
    random_symbols = 1'b0;
    $display("random symbols taken: %0d", symbols_taken);
    check(symbols_taken > 3 * 21568, "too few symbols taken in the four-state run");
    read_expect(ADDR_ID, ID_BASE | PASSES, "ID after the four-state run");
    apb_read(ADDR_CHANNEL_BIT_ERRORS, rdata, slverr);
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int kind = 0; kind < 4; kind++) begin
        apb_read(ADDR_PASS_COUNTERS + 12'(16 * pass + 4 * kind), rdata, slverr);
      end
    end
    apb_read(ADDR_STATUS, rdata, slverr);
    check(unknown_outputs == 0, $sformatf("%0d samples with an unknown output after reset", unknown_outputs));
    check(ready_in_reset == 0, $sformatf("apb_ready high in %0d reset cycles", ready_in_reset));
    check(symbol_without_config == 0,
          $sformatf("sym_ready high in %0d cycles without a configuration", symbol_without_config));

    $display("smoke: %0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #4ms;
    $error("watchdog");
    $finish;
  end

endmodule
