module muscari_fec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CASE FILE WORDS
  localparam int CFG_STD           = 0;
  localparam int CFG_RATE          = 1;
  localparam int CFG_PHASE         = 2;
  localparam int CFG_MAPPING       = 3;
  localparam int CFG_SYNC          = 4;
  localparam int CFG_SYMBOLS       = 5;
  localparam int CFG_PACKETS       = 6;
  localparam int CFG_UNCORRECTABLE = 7;   // passes 1 to 3 in words 7 to 9
  localparam int CFG_ERROR_PACKETS = 10;
  localparam int CFG_OFFSET        = 13;
  localparam int CFG_FIRST_PACKET  = 14;
  localparam int CFG_LOCK_STEP     = 15;
  localparam int CFG_PASSES        = 16;
  localparam int CFG_WORDS         = 17;
  localparam logic [31:0] NOT_RUN  = 32'hFFFF_FFFF;

  // REGISTER MAP
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONFIG         = 12'h004;
  localparam logic [11:0] REG_HYPOTHESIS     = 12'h008;
  localparam logic [11:0] REG_THRESHOLDS     = 12'h00C;
  localparam logic [11:0] REG_NODE_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h018;
  localparam logic [11:0] REG_STATUS         = 12'h01C;
  localparam logic [11:0] REG_COUNTER_CLEAR  = 12'h020;
  localparam logic [11:0] REG_BIT_ERRORS     = 12'h024;
  localparam logic [11:0] REG_PASS_BASE      = 12'h040;

  localparam logic [31:0] CONFIG_MASK      = 32'h00FF_3F0F;
  localparam logic [31:0] HYPOTHESIS_MASK  = 32'h0000_7771;
  localparam logic [31:0] THRESHOLDS_RESET = 32'h0000_4032;
  localparam logic [31:0] NODE_RESET       = 32'd560;
  localparam logic [31:0] SEARCH_NODE_THRESHOLD = 32'd576;   // of the shifted rate 1/2 search

  localparam int    DELAY_STEPS   = 21568;
  localparam real   PCLK_PERIOD   = 20.0;
  localparam int    POLL_INTERVAL = 32;     // pclk cycles between STATUS polls

  // Codeword counts, packets out and ts_error flags must equal the model's. Channel bit errors are
  // compared within 1% and 16 bits, because the two count the steps near the end of a stream apart.
  localparam int BIT_ERROR_PERCENT = 1;
  localparam int BIT_ERROR_MARGIN  = 16;
  // The lock is seen through STATUS polls and a snapshot crossing, so it may be seen this many steps late.
  localparam int LOCK_EARLY_STEPS = 16;
  localparam int LOCK_LATE_STEPS  = 400;

  // PORTS OF THE DESIGN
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
  int          stream_index;

  muscari_fec dut (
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

  tb_apb_master u_apb (
    .pclk       (pclk),
    .apb_addr   (apb_addr),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_wdata  (apb_wdata),
    .apb_strb   (apb_strb),
    .apb_prot   (apb_prot),
    .apb_ready  (apb_ready),
    .apb_rdata  (apb_rdata),
    .apb_slverr (apb_slverr)
  );

  tb_symbol_source u_source (
    .clk       (clk),
    .sym_ready (sym_ready),
    .sym_valid (sym_valid),
    .sym_i     (sym_i),
    .sym_q     (sym_q),
    .position  (stream_index)
  );

  bit monitors_on;

  tb_ts_scoreboard u_board (
    .clk          (clk),
    .ts_data      (ts_data),
    .ts_valid     (ts_valid),
    .ts_start     (ts_start),
    .ts_error     (ts_error),
    .enable       (monitors_on),
    .stream_index (stream_index)
  );

  // The pin monitor reaches inside the design, so it is built only where PIN_MONITOR is defined.
`ifdef PIN_MONITOR
  tb_pin_monitor u_pins (
    .clk (clk)
  );
`endif

  // CLOCKS
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.692;
    end
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // BENCH STATE
  int errors;
  int num_passes;
  string test_name;
  logic [31:0] cfg [0:CFG_WORDS-1];
  string case_name;
  int rate_bits;
  int rate_period;
  longint cycle;

  logic [31:0] case_writes [0:31];
  int model_counts [1:3][0:3];     // codewords, corrected, uncorrectable, corrected bytes
  bit model_counts_known;
  int model_bit_errors;
  int model_superframe;   // superframe phase the model locks to
  int model_last_start;   // first symbol of the model's last hypothesis
  int model_steps_before; // steps the model spends on the hypotheses before it

  logic [31:0] config_written;
  logic [31:0] hypothesis_written;
  logic [31:0] thresholds_written;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic int total_errors();
`ifdef PIN_MONITOR
    return errors + u_apb.errors + u_source.errors + u_board.errors + u_pins.errors;
`else
    return errors + u_apb.errors + u_source.errors + u_board.errors;
`endif
  endfunction

  function automatic void report_group(input string group, input int errors_before, input string details);
    if (total_errors() == errors_before) begin
      $display("PASS %s: %s", group, details);
    end else begin
      $display("FAIL %s: %s (%0d errors)", group, details, total_errors() - errors_before);
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
  end

  // RESET AND PORT MONITORS
  int core_release_cycles;
  int apb_release_cycles;

  always @(negedge clk) begin
    if (rst_n !== 1'b1) begin
      core_release_cycles = 0;
    end else if (core_release_cycles < 1000) begin
      core_release_cycles++;
    end
    if (monitors_on) begin
      if (rst_n !== 1'b1 || core_release_cycles <= 4) begin
        if (sym_ready !== 1'b0) begin
          fail($sformatf("sym_ready high %0d cycles after the core reset", core_release_cycles));
        end
        if (ts_valid !== 1'b0) begin
          fail("ts_valid high while the core is in reset");
        end
      end
      if (rst_n === 1'b1 && $isunknown({sym_ready, ts_valid, ts_start, ts_error})) begin
        fail("a core control output is unknown");
      end
    end
  end

  always @(negedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_release_cycles = 0;
    end else if (apb_release_cycles < 1000) begin
      apb_release_cycles++;
    end
    if (monitors_on) begin
      if (presetn !== 1'b1 || apb_release_cycles <= 2) begin
        if (apb_ready !== 1'b0) begin
          fail($sformatf("apb_ready high %0d cycles after the APB reset", apb_release_cycles));
        end
        if (irq !== 1'b0) begin
          fail("irq high while the APB side is in reset");
        end
      end
      if (presetn === 1'b1 && $isunknown({apb_ready, apb_slverr, irq})) begin
        fail("an APB control output is unknown");
      end
    end
  end

  // STATUS POLLING
  bit poll_enable;
  bit poll_busy;
  bit stale_lock;         // STATUS may still show a lock from before a core reset
  bit locked_seen;
  int lock_losses;
  longint lock_taken;     // symbols of the stream taken when the lock was first seen
  logic [31:0] lock_status;
  int counter_epoch;      // moves at every counter clear and core reset
  realtime counter_epoch_time;
  int poll_count;
  logic [31:0] watched_count;
  logic [11:0] watched_addr;
  int watched_epoch;

  initial begin
    poll_enable = 1'b0;
    poll_busy = 1'b0;
    poll_count = 0;
    watched_epoch = -1;
    forever begin
      repeat (POLL_INTERVAL) @(negedge pclk);
      if (poll_enable && presetn === 1'b1) begin
        logic [31:0] value;
        poll_busy = 1'b1;
        u_apb.read(REG_STATUS, value);
        take_status(value);
        poll_count++;
        if (poll_count % 4 == 0) begin
          watch_counter();
        end
        poll_busy = 1'b0;
      end
    end
  end

  task automatic take_status(input logic [31:0] value);
    if (stale_lock) begin
      if (!value[0]) begin
        stale_lock = 1'b0;
      end
      return;
    end
    if (value[0] && !locked_seen) begin
      locked_seen = 1'b1;
      lock_taken = stream_index;
      lock_status = value;
    end else if (!value[0] && locked_seen) begin
      locked_seen = 1'b0;
      lock_losses++;
    end
    u_board.note_lock(value[0]);
  endtask

  // Codewords of the last active pass never go down between two snapshots without a clear or reset.
  task automatic watch_counter();
    logic [31:0] value;
    logic [11:0] addr;
    int epoch_now;
    epoch_now = counter_epoch;
    addr = pass_register(active_passes(config_written), 0);
    u_apb.read(addr, value);
    if ($realtime < counter_epoch_time + 200 * PCLK_PERIOD) begin
      watched_epoch = -1;
      return;
    end
    if (watched_epoch == epoch_now && epoch_now == counter_epoch && addr == watched_addr && value < watched_count) begin
      fail($sformatf("codeword counter at %03h went down from %0d to %0d", addr, watched_count, value));
    end
    watched_count = value;
    watched_addr = addr;
    watched_epoch = counter_epoch;
  endtask

  // Counters clear through the configuration crossing and come back in a snapshot, so the watcher
  // takes no sample for a while after a clear or a core reset.
  task automatic clear_counters();
    u_apb.write(REG_COUNTER_CLEAR, 32'h1);
    counters_moved();
  endtask

  function automatic void counters_moved();
    counter_epoch++;
    counter_epoch_time = $realtime;
  endfunction

  task automatic poll_stop();
    poll_enable = 1'b0;
    while (poll_busy) begin
      @(negedge pclk);
    end
  endtask

  task automatic lock_tracking_reset(input bit stale);
    stale_lock = stale;
    locked_seen = 1'b0;
    lock_losses = 0;
    u_board.note_lock(1'b0);
  endtask

  // REGISTER HELPERS
  function automatic logic [11:0] pass_register(input int pass, input int which);
    return REG_PASS_BASE + 12'(16 * (pass - 1) + 4 * which);
  endfunction

  function automatic int active_passes(input logic [31:0] value);
    int passes;
    passes = value[3:2];
    if (passes == 0) begin
      passes = 1;
    end
    if (passes > num_passes) begin
      passes = num_passes;
    end
    return passes;
  endfunction

  function automatic logic [31:0] config_reset();
    return 32'h001D_3F02 | (32'(num_passes) << 2);
  endfunction

  function automatic logic [31:0] make_config(input bit dss, input bit descramble, input int passes,
                                              input logic [5:0] rate_mask, input logic [7:0] dss_sync);
    return {8'h00, dss_sync, 2'b00, rate_mask, 4'h0, 2'(passes), descramble, dss};
  endfunction

  function automatic logic [31:0] make_hypothesis(input bit fixed, input int rate, input int phase,
                                                  input int mapping);
    return {17'h0, 3'(mapping), 1'b0, 3'(phase), 1'b0, 3'(rate), 3'b000, fixed};
  endfunction

  function automatic logic [31:0] make_thresholds(input int lock_count, input int loss_count, input int dwell);
    return {16'h0, 8'(dwell), 4'(loss_count), 4'(lock_count)};
  endfunction

  function automatic string hypothesis_text(input int rate, input int phase, input int mapping);
    return $sformatf("rate %0d phase %0d mapping %0d", rate, phase, mapping);
  endfunction

  // The core has taken every written configuration once STATUS bit 1 reads 0.
  task automatic wait_acknowledged(input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 400; attempt++) begin
      u_apb.read(REG_STATUS, value);
      if (!value[1]) begin
        return;
      end
      repeat (2) @(negedge pclk);
    end
    fail($sformatf("%s: STATUS stays pending", what));
  endtask

  // A restarting write ends the epoch of the scoreboard once the core has acknowledged it.
  task automatic restarting_write(input logic [11:0] addr, input logic [31:0] value);
    u_apb.write(addr, value);
    u_board.restart_requested();
    lock_tracking_reset(1'b0);
    if (addr == REG_CONFIG) begin
      config_written = value;
    end else begin
      hypothesis_written = value;
    end
  endtask

  task automatic configure(input logic [31:0] config_value, input logic [31:0] hypothesis_value,
                           input logic [31:0] thresholds_value);
    u_apb.write(REG_THRESHOLDS, thresholds_value);
    thresholds_written = thresholds_value;
    restarting_write(REG_HYPOTHESIS, hypothesis_value);
    restarting_write(REG_CONFIG, config_value);
    wait_acknowledged("configuration");
    u_board.begin_epoch(config_value[1], active_passes(config_value));
  endtask

  task automatic read_counters(output logic [31:0] values [0:3][0:3], output logic [31:0] bit_errors);
    for (int pass = 1; pass <= num_passes; pass++) begin
      for (int which = 0; which < 4; which++) begin
        u_apb.read(pass_register(pass, which), values[pass - 1][which]);
      end
    end
    u_apb.read(REG_BIT_ERRORS, bit_errors);
  endtask

  // CASES
  function automatic void rate_of(input int rate_code);
    case (rate_code)
      0: begin rate_bits = 1; rate_period = 2; end
      1: begin rate_bits = 2; rate_period = 3; end
      2: begin rate_bits = 3; rate_period = 4; end
      3: begin rate_bits = 5; rate_period = 6; end
      4: begin rate_bits = 7; rate_period = 8; end
      default: begin rate_bits = 6; rate_period = 7; end
    endcase
  endfunction

  task automatic load_case(input string name);
    string base;
    string line;
    int handle;
    int code;
    int pass;
    int values [0:3];
    int restarts;
    int first_symbol;
    base = {"tests/cases/", name};
    case_name = name;
    for (int word = 0; word < CFG_WORDS; word++) begin
      cfg[word] = NOT_RUN;
    end
    for (int word = 0; word < 32; word++) begin
      case_writes[word] = NOT_RUN;
    end
    handle = $fopen({base, ".cfg"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing from tests/cases", name));
      finish_run();
    end

    // The model states its per-pass counts in the header of the case.
    model_counts_known = 1'b0;
    model_bit_errors = -1;
    model_superframe = -1;
    model_last_start = -1;
    model_steps_before = -1;
    while (!$feof(handle)) begin
      code = $fgets(line, handle);
      if (code > 0 && $sscanf(line, "// pass %d: %d codewords counted, %d corrected, %d uncorrectable, %d bytes",
                              pass, values[0], values[1], values[2], values[3]) == 5 && pass >= 1 && pass <= 3) begin
        for (int which = 0; which < 4; which++) begin
          model_counts[pass][which] = values[which];
        end
        model_counts_known = 1'b1;
      end
      if (code > 0 && $sscanf(line, "// channel bit errors (pass 1 to 2 path): %d", values[0]) == 1) begin
        model_bit_errors = values[0];
      end
      if (code > 0 && $sscanf(line, "// model found rate code %d, phase %d, mapping %d, superframe phase %d",
                              values[0], values[1], values[2], values[3]) == 4) begin
        model_superframe = values[3];
      end
      if (code > 0 && $sscanf(line, "// model found rate code %d, phase %d, mapping %d, superframe phase %d, after %d restart(s); the last hypothesis starts at symbol %d",
                              values[0], values[1], values[2], values[3], restarts, first_symbol) == 6) begin
        model_last_start = first_symbol;
      end
      if (code > 0 && $sscanf(line, "// lock after %d steps (%d before the last restart)", values[0], values[1]) == 2) begin
        model_steps_before = values[1];
      end
    end
    $fclose(handle);
    $readmemh({base, ".cfg"}, cfg);
    handle = $fopen({base, ".reg"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s has no register file", name));
    end else begin
      $fclose(handle);
      $readmemh({base, ".reg"}, case_writes);
    end
    rate_of(cfg[CFG_RATE]);
    u_source.load({base, ".sym"}, cfg[CFG_SYMBOLS]);
    u_board.load(base, cfg[CFG_PACKETS], cfg[CFG_STD][0], cfg[CFG_RATE], cfg[CFG_OFFSET], cfg[CFG_FIRST_PACKET]);
    u_board.clear_results();
    $display("CASE %s: %s %s, %0d symbols, %0d packets, Es/N0 %0d.%02d dB, model passes %0d", name,
             cfg[CFG_STD][0] ? "DSS" : "DVB-S", hypothesis_text(cfg[CFG_RATE], cfg[CFG_PHASE], cfg[CFG_MAPPING]),
             cfg[CFG_SYMBOLS], cfg[CFG_PACKETS], cfg[12] / 100, cfg[12] % 100, cfg[CFG_PASSES]);
  endtask

  // The register writes of the case, in its order, with the active passes replaced where asked.
  task automatic apply_case_writes(input int passes);
    logic [31:0] value;
    for (int entry = 0; entry < 16 && case_writes[2 * entry] != NOT_RUN; entry++) begin
      value = case_writes[2 * entry + 1];
      case (case_writes[2 * entry][11:0])
        REG_CONFIG: begin
          if (passes > 0) begin
            value[3:2] = 2'(passes);
          end
          restarting_write(REG_CONFIG, value);
        end
        REG_HYPOTHESIS: restarting_write(REG_HYPOTHESIS, value);
        REG_THRESHOLDS: begin
          u_apb.write(REG_THRESHOLDS, value);
          thresholds_written = value;
        end
        default: u_apb.write(case_writes[2 * entry][11:0], value);
      endcase
    end
    wait_acknowledged("case registers");
    u_board.begin_epoch(config_written[1], active_passes(config_written));
  endtask

  function automatic longint steps_of(input longint symbols);
    return symbols * 2 * rate_bits / rate_period;
  endfunction

  task automatic wait_lock(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!locked_seen && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!locked_seen) begin
      fail($sformatf("%s: no lock within %0d cycles", what, limit));
    end
  endtask

  task automatic wait_packets(input int count, input longint limit, input string what);
    longint start;
    start = cycle;
    while (u_board.good_packets + u_board.error_packets < count && cycle - start < limit) begin
      @(negedge clk);
    end
    if (u_board.good_packets + u_board.error_packets < count) begin
      fail($sformatf("%s: %0d of %0d packets within %0d cycles", what,
                     u_board.good_packets + u_board.error_packets, count, limit));
    end
  endtask

  // Waits until a packet is in flight and a random number of its bytes has left.
  task automatic wait_mid_packet(input longint limit);
    longint start;
    int bytes;
    start = cycle;
    bytes = 8 + $urandom_range(120);
    while (!(u_board.in_packet && u_board.byte_index >= bytes) && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!u_board.in_packet) begin
      fail("no packet in flight for a change in mid-packet");
    end
  endtask

  // Waits until the first packet of the epoch has been identified.
  task automatic wait_first_packet(input longint limit, input string what);
    longint start;
    start = cycle;
    while (u_board.first_seen < 0 && u_board.error_packets == 0 && cycle - start < limit) begin
      @(negedge clk);
    end
    if (u_board.first_seen < 0 && u_board.error_packets == 0) begin
      fail($sformatf("%s: no packet within %0d cycles", what, limit));
    end
  endtask

  function automatic void check_first_packet(input string what);
    if (cfg[CFG_FIRST_PACKET] != NOT_RUN && u_board.first_seen != cfg[CFG_FIRST_PACKET]) begin
      fail($sformatf("%s: first packet out is %0d, the model's is %0d", what, u_board.first_seen, cfg[CFG_FIRST_PACKET]));
    end
  endfunction

  task automatic wait_stream_end(input longint limit);
    longint start;
    start = cycle;
    while (!u_source.finished() && cycle - start < limit) begin
      @(negedge clk);
    end
    if (!u_source.finished()) begin
      fail($sformatf("%s: the stream did not drain within %0d cycles", case_name, limit));
    end
    repeat (4000) @(negedge clk);
  endtask

  // A search may try other rates first, so only the symbols of the model's last hypothesis are
  // counted at the locked rate, after the model's steps before it.
  function automatic longint lock_step_seen();
    if (model_last_start >= 0 && model_steps_before >= 0) begin
      return model_steps_before + steps_of(lock_taken - model_last_start);
    end
    return steps_of(lock_taken);
  endfunction

  // Lock in steps from the stream start, against the model's lock step.
  task automatic check_lock_step(input string what);
    longint steps;
    steps = lock_step_seen();
    if (cfg[CFG_LOCK_STEP] == NOT_RUN) begin
      $display("NOTE %s: lock seen at step %0d, the model gives no lock step", what, steps);
      return;
    end
    if (steps < longint'(cfg[CFG_LOCK_STEP]) - LOCK_EARLY_STEPS || steps > longint'(cfg[CFG_LOCK_STEP]) + LOCK_LATE_STEPS) begin
      fail($sformatf("%s: lock seen at step %0d, the model locks at step %0d", what, steps, cfg[CFG_LOCK_STEP]));
    end
  endtask

  function automatic void check_hypothesis(input logic [31:0] value, input string what);
    if (value[6:4] != cfg[CFG_RATE] || value[10:8] != cfg[CFG_PHASE] || value[14:12] != cfg[CFG_MAPPING]) begin
      fail($sformatf("%s: STATUS shows %s, the case is %s", what, hypothesis_text(value[6:4], value[10:8], value[14:12]),
                     hypothesis_text(cfg[CFG_RATE], cfg[CFG_PHASE], cfg[CFG_MAPPING])));
    end
    if (model_superframe >= 0 && value[18:16] != model_superframe) begin
      fail($sformatf("%s: STATUS shows superframe phase %0d, the model locks to %0d", what, value[18:16], model_superframe));
    end
  endfunction

  // Decodes a case from its first symbol with the case's registers, as the model does, and compares
  // with the model's lock and first packet. passes other than 0 replaces the case's active passes.
  task automatic decode_case(input string name, input int passes, input int packets_wanted, input int idle_percent);
    int errors_at_start;
    longint limit;
    bit search;
    errors_at_start = total_errors();
    load_case(name);
    u_source.running = 1'b0;
    u_source.idle_percent = idle_percent;
    poll_enable = 1'b1;
    clear_counters();
    apply_case_writes(passes);
    passes = active_passes(config_written);
    search = !hypothesis_written[0];
    u_board.compare_model = (cfg[CFG_PASSES] == passes);
    u_source.start(0);

    limit = steps_of(cfg[CFG_SYMBOLS]) * 2;
    wait_lock(limit, name);
    if (locked_seen) begin
      check_hypothesis(lock_status, name);
      check_lock_step(name);
    end

    limit = longint'(passes) * DELAY_STEPS * 2 + 100_000;
    if (packets_wanted > 0) begin
      wait_packets(packets_wanted, limit, name);
    end else if (packets_wanted < 0) begin
      wait_first_packet(limit, name);
    end else begin
      wait_stream_end(longint'(cfg[CFG_SYMBOLS]) * 4 + limit);
    end
    check_first_packet(name);
    if (lock_losses != 0) begin
      fail($sformatf("%s: the lock was lost %0d times", name, lock_losses));
    end
    report_group($sformatf("decode %s", name), errors_at_start,
                 $sformatf("%s %s superframe phase %0d, lock seen at step %0d (model %0d), packets %0d to %0d, %0d with ts_error, %0d cut",
                           search ? "search found" : "fixed",
                           hypothesis_text(lock_status[6:4], lock_status[10:8], lock_status[14:12]), lock_status[18:16],
                           lock_step_seen(), int'(cfg[CFG_LOCK_STEP]), u_board.first_number, u_board.last_number,
                           u_board.error_packets, u_board.cut_packets));
  endtask

  // Figures of a whole stream against the model's.
  task automatic compare_stream(input int passes);
    logic [31:0] counters [0:3][0:3];
    logic [31:0] bit_errors;
    int errors_at_start;
    int packets_out;
    errors_at_start = total_errors();
    repeat (4 * POLL_INTERVAL) @(negedge pclk);
    read_counters(counters, bit_errors);
    packets_out = u_board.last_number - u_board.first_number + 1;
    if (cfg[CFG_PASSES] == passes && u_board.model_error_lines > 0 && packets_out != u_board.model_error_lines) begin
      fail($sformatf("%s: %0d packets out, the model's %0d", case_name, packets_out, u_board.model_error_lines));
    end
    if (cfg[CFG_PASSES] == passes && cfg[CFG_ERROR_PACKETS] != NOT_RUN && u_board.error_packets != cfg[CFG_ERROR_PACKETS]) begin
      fail($sformatf("%s: %0d packets with ts_error, the model's %0d", case_name, u_board.error_packets,
                     cfg[CFG_ERROR_PACKETS]));
    end
    for (int pass = 1; pass <= passes; pass++) begin
      logic [31:0] model;
      model = cfg[CFG_UNCORRECTABLE + pass - 1];
      if (counters[pass - 1][1] > counters[pass - 1][0] || counters[pass - 1][2] > counters[pass - 1][0]) begin
        fail($sformatf("%s: pass %0d counts %0d codewords but %0d corrected and %0d uncorrectable", case_name, pass,
                       counters[pass - 1][0], counters[pass - 1][1], counters[pass - 1][2]));
      end
      if (counters[pass - 1][3] < counters[pass - 1][1]) begin
        fail($sformatf("%s: pass %0d corrected %0d codewords with %0d bytes", case_name, pass,
                       counters[pass - 1][1], counters[pass - 1][3]));
      end
      if (model != NOT_RUN && counters[pass - 1][2] != model) begin
        fail($sformatf("%s: pass %0d has %0d uncorrectable codewords, the model %0d", case_name, pass,
                       counters[pass - 1][2], model));
      end
      if (model_counts_known && cfg[CFG_PASSES] == passes) begin
        for (int which = 0; which < 4; which++) begin
          if (counters[pass - 1][which] != model_counts[pass][which]) begin
            fail($sformatf("%s: pass %0d counter %03h reads %0d, the model %0d", case_name, pass,
                           pass_register(pass, which), counters[pass - 1][which], model_counts[pass][which]));
          end
        end
      end
    end
    if (counters[passes - 1][2] > 0 && u_board.error_packets == 0) begin
      fail($sformatf("%s: the last pass counts uncorrectable codewords but no packet has ts_error", case_name));
    end
    if (passes > 1 && model_bit_errors >= 0 && cfg[CFG_PASSES] == passes) begin
      longint margin;
      margin = longint'(model_bit_errors) * BIT_ERROR_PERCENT / 100 + BIT_ERROR_MARGIN;
      if (longint'(bit_errors) < model_bit_errors - margin || longint'(bit_errors) > model_bit_errors + margin) begin
        fail($sformatf("%s: %0d channel bit errors, the model %0d", case_name, bit_errors, model_bit_errors));
      end
    end
    for (int pass = passes + 1; pass <= num_passes; pass++) begin
      if (counters[pass - 1][0] != 0) begin
        fail($sformatf("%s: inactive pass %0d counts %0d codewords", case_name, pass, counters[pass - 1][0]));
      end
    end
    report_group($sformatf("figures %s", case_name), errors_at_start,
                 $sformatf("uncorrectable per pass %0d %0d %0d (model %0d %0d %0d), codewords %0d %0d %0d, bit errors %0d (model %0d)",
                           counters[0][2], (passes > 1) ? counters[1][2] : 0, (passes > 2) ? counters[2][2] : 0,
                           int'(cfg[7]), int'(cfg[8]), int'(cfg[9]),
                           counters[0][0], (passes > 1) ? counters[1][0] : 0, (passes > 2) ? counters[2][0] : 0, bit_errors,
                           model_bit_errors));
  endtask

  // TESTS
  task automatic test_workload();
    real mbps;
    real one_bit_a_clock;
    int errors_at_start;
    decode_case("workload", 0, 0, 0);
    compare_stream(active_passes(config_written));
    errors_at_start = total_errors();
    mbps = u_board.throughput_mbps(2);
    one_bit_a_clock = 1000.0 / period_ns;
    $display("FIGURE decoded_mbps %0.2f", mbps);
    if (mbps < 0.99 * one_bit_a_clock) begin
      fail($sformatf("workload decodes %0.2f Mbit/s, below one bit a clock (%0.2f)", mbps, one_bit_a_clock));
    end
    report_group("throughput", errors_at_start, $sformatf("%0.2f Mbit/s over %0d packets at %0.3f ns", mbps,
                                                          u_board.starts - 2, period_ns));
  endtask

  // Names of a comma-separated list
  function automatic void split_names(input string list, ref string names [$]);
    string word;
    word = "";
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (word.len() > 0) begin
          names.push_back(word);
        end
        word = "";
      end else begin
        word = {word, string'(list[index])};
      end
    end
  endfunction

  task automatic test_acquisition();
    string list;
    string names [$];
    if (!$value$plusargs("cases=%s", list)) begin
      list = "acq_r12_m5";
    end
    split_names(list, names);
    foreach (names[index]) begin
      decode_case(names[index], 0, 0, (index % 2) ? 10 : 0);
      compare_stream(active_passes(config_written));
    end
    if ($value$plusargs("shifted=%s", list)) begin
      search_shifted(list);
    end
    if ($test$plusargs("search_order")) begin
      node_test_length();
      search_order(1'b0, 6'h1F);
      search_order(1'b1, 6'h3F);
    end
  endtask

  // SEARCH ON A CONSTANT SYMBOL
  // Under the first hypothesis (rate 1/2, phase 0, mapping 0) the symbol (1, 1) follows the all-zero
  // path at exactly its hard-decision cost, so its excess is 0 at every step. A threshold of 511
  // (limit -8) rejects the hypothesis on the first step of the window, and 512 (limit 0) keeps it until
  // HUNT_DWELL runs out. Every other hypothesis has a positive excess, so a threshold of 0 rejects each
  // in turn and STATUS shows the search order.
  // The symbol (7, 1) climbs to an excess of exactly 675 on the last step of the window. A threshold of
  // 602 gives that limit, which is odd, so the hypothesis is kept only while the limit's bit 0 works.
  // 601 (limit 667) rejects it.
  localparam logic [5:0] NODE_SYMBOL         = 6'o11;
  localparam int         NODE_ZERO_THRESHOLD = 512;
  localparam logic [5:0] ODD_SYMBOL          = 6'o71;
  localparam int         ODD_THRESHOLD       = 602;
  localparam int         ODD_EXCESS          = 675;
  localparam int         REJECT_CYCLES       = 700;    // 576 steps, the restart and a snapshot crossing
  localparam int         DWELL_MIN_CYCLES    = 1200;   // HUNT_DWELL of 1 is 1024 steps after the 577

  // Restarts on a configuration and returns once STATUS has shown a hypothesis other than (0, 0, 0)
  // or after limit cycles; cycles tells how long it took.
  task automatic first_change(input logic [31:0] config_value, input int limit, output longint cycles);
    logic [31:0] value;
    longint start;
    restarting_write(REG_CONFIG, config_value);
    wait_acknowledged("search restart");
    u_board.begin_epoch(config_value[1], active_passes(config_value));
    start = cycle;
    value = 0;
    while (cycle - start < limit) begin
      u_apb.read(REG_STATUS, value);
      if (!value[1] && value[14:4] != 0) begin
        break;
      end
    end
    cycles = cycle - start;
  endtask

  task automatic node_decision(input logic [31:0] config_value, input logic [5:0] symbol, input int threshold,
                               input int excess, input bit keep, output longint cycles);
    u_source.constant_symbol = symbol;
    u_apb.write(REG_NODE_THRESHOLD, threshold);
    first_change(config_value, 4 * DWELL_MIN_CYCLES, cycles);
    if (keep && cycles < DWELL_MIN_CYCLES) begin
      fail($sformatf("node test on symbol %02o with threshold %0d left the first hypothesis after %0d cycles; its excess is %0d",
                     symbol, threshold, cycles, excess));
    end
    if (!keep && cycles >= REJECT_CYCLES) begin
      fail($sformatf("node test on symbol %02o with threshold %0d kept the first hypothesis for %0d cycles; its excess is %0d",
                     symbol, threshold, cycles, excess));
    end
  endtask

  task automatic node_test_length();
    int errors_at_start;
    longint rejected;
    longint kept;
    longint odd_rejected;
    longint odd_kept;
    logic [31:0] config_value;
    errors_at_start = total_errors();
    poll_enable = 1'b0;
    u_source.constant = 1'b1;
    u_source.running = 1'b1;
    u_apb.write(REG_THRESHOLDS, make_thresholds(1, 3, 1));
    thresholds_written = make_thresholds(1, 3, 1);
    restarting_write(REG_HYPOTHESIS, make_hypothesis(1'b0, 0, 0, 0));
    config_value = make_config(1'b0, 1'b1, 1, 6'h01, 8'h1D);

    node_decision(config_value, NODE_SYMBOL, NODE_ZERO_THRESHOLD - 1, 0, 1'b0, rejected);
    node_decision(config_value, NODE_SYMBOL, NODE_ZERO_THRESHOLD, 0, 1'b1, kept);

    // odd limit
    node_decision(config_value, ODD_SYMBOL, ODD_THRESHOLD - 1, ODD_EXCESS, 1'b0, odd_rejected);
    node_decision(config_value, ODD_SYMBOL, ODD_THRESHOLD, ODD_EXCESS, 1'b1, odd_kept);
    u_source.constant_symbol = NODE_SYMBOL;

    report_group("node test length", errors_at_start,
                 $sformatf("excess 0 rejected after %0d cycles at threshold %0d, kept %0d cycles at %0d; excess %0d rejected after %0d cycles at %0d, kept %0d cycles at %0d",
                           rejected, NODE_ZERO_THRESHOLD - 1, kept, NODE_ZERO_THRESHOLD,
                           ODD_EXCESS, odd_rejected, ODD_THRESHOLD - 1, odd_kept, ODD_THRESHOLD));
  endtask

  // Every hypothesis of the rate mask in the order of the specification, seen in STATUS, and the
  // wrap to the first.
  task automatic search_order(input bit dss, input logic [5:0] rate_mask);
    int errors_at_start;
    logic [10:0] expected [$];
    logic [10:0] seen [$];
    logic [31:0] value;
    int rates [$];
    int periods [6] = '{2, 3, 4, 6, 8, 7};
    int mappings [4] = '{0, 1, 4, 5};
    longint start;
    longint limit;
    errors_at_start = total_errors();
    rates = dss ? '{5, 0, 1} : '{0, 1, 2, 3, 4};
    foreach (rates[index]) begin
      if (rate_mask[rates[index]]) begin
        for (int phase = 0; phase < periods[rates[index]]; phase++) begin
          foreach (mappings[which]) begin
            expected.push_back({3'(mappings[which]), 1'b0, 3'(phase), 1'b0, 3'(rates[index])});
          end
        end
      end
    end
    expected.push_back(expected[0]);

    u_apb.write(REG_NODE_THRESHOLD, 32'd0);
    restarting_write(REG_CONFIG, make_config(dss, 1'b1, 1, rate_mask, 8'h1D));
    wait_acknowledged("search order");
    u_board.begin_epoch(1'b1, 1);
    start = cycle;
    limit = longint'(expected.size() + 2) * REJECT_CYCLES;
    while (seen.size() < expected.size() && cycle - start < limit) begin
      u_apb.read(REG_STATUS, value);
      if (value[1] || (seen.size() == 0 && value[14:4] == 0 && expected[0] != 0)) begin
        continue;
      end
      if (seen.size() == 0 || seen[$] != value[14:4]) begin
        seen.push_back(value[14:4]);
      end
    end
    if (seen.size() < expected.size()) begin
      fail($sformatf("search order: %0d of %0d hypotheses seen within %0d cycles", seen.size(), expected.size(), limit));
    end
    foreach (seen[index]) begin
      if (seen[index] != expected[index]) begin
        fail($sformatf("search order: hypothesis %0d is %s, expected %s", index,
                       hypothesis_text(seen[index][2:0], seen[index][6:4], seen[index][10:8]),
                       hypothesis_text(expected[index][2:0], expected[index][6:4], expected[index][10:8])));
        break;
      end
    end
    report_group($sformatf("search order %s rate mask %02h", dss ? "DSS" : "DVB-S", rate_mask), errors_at_start,
                 $sformatf("%0d hypotheses and the wrap to the first", expected.size() - 1));
  endtask

  // The search has to step to phase 1 on a rate 1/2 stream that lacks its first code bit. The node
  // threshold is the one of the rate 1/2 search cases, and packets are checked as they come.
  task automatic search_shifted(input string name);
    int errors_at_start;
    errors_at_start = total_errors();
    load_case(name);
    if (cfg[CFG_RATE] != 0 || cfg[CFG_PHASE] != 0 || cfg[CFG_MAPPING] != 0) begin
      fail($sformatf("%s: the shifted search needs rate 1/2 at phase 0 and mapping 0", name));
    end
    u_source.running = 1'b0;
    u_source.shift_code_bit = 1'b1;
    poll_enable = 1'b1;
    clear_counters();
    u_apb.write(REG_NODE_THRESHOLD, SEARCH_NODE_THRESHOLD);
    u_apb.write(REG_THRESHOLDS, make_thresholds(1, 3, 64));
    thresholds_written = make_thresholds(1, 3, 64);
    restarting_write(REG_HYPOTHESIS, 32'h0);
    restarting_write(REG_CONFIG, make_config(1'b0, 1'b1, 1, 6'h01, cfg[CFG_SYNC][7:0]));
    wait_acknowledged("shifted search");
    u_board.begin_epoch(1'b1, 1);
    u_board.compare_model = 1'b0;
    u_source.start(0);
    wait_lock(steps_of(cfg[CFG_SYMBOLS]), name);
    if (lock_status[6:4] != 0 || lock_status[10:8] != 1 || lock_status[14:12] != 0) begin
      fail($sformatf("%s shifted: STATUS shows %s, the stream is %s", name,
                     hypothesis_text(lock_status[6:4], lock_status[10:8], lock_status[14:12]), hypothesis_text(0, 1, 0)));
    end
    wait_packets(2, DELAY_STEPS * 2 + 40_000, name);
    if (u_board.first_seen < cfg[CFG_FIRST_PACKET]) begin
      fail($sformatf("%s shifted: packet %0d leaves before the first codeword after the lock", name, u_board.first_seen));
    end
    report_group($sformatf("search %s shifted by one code bit", name), errors_at_start,
                 $sformatf("found %s at step %0d, packets %0d to %0d", hypothesis_text(lock_status[6:4], lock_status[10:8],
                           lock_status[14:12]), steps_of(lock_taken), u_board.first_number, u_board.last_number));
  endtask

  // Several passes on a noisy stream: the counters of every pass against the model, and the gain
  // of the later passes where pass 1 leaves codewords uncorrectable. +idle gives the share of
  // cycles without a symbol, so that steps and byte steps come at uneven intervals.
  task automatic test_multipass();
    string list;
    string names [$];
    int idle;
    if (!$value$plusargs("cases=%s", list)) begin
      list = "pinning_gain";
    end
    if (!$value$plusargs("idle=%d", idle)) begin
      idle = 0;
    end
    split_names(list, names);
    u_apb.write(REG_IRQ_ENABLE, 32'h2);
    foreach (names[index]) begin
      if (index > 0) begin
        // The clear reaches the snapshots first, so that it raises no interrupt for the next case
        clear_counters();
        repeat (200) @(negedge pclk);
        u_apb.write(REG_IRQ_STATUS, 32'h3);
      end
      multipass_case(names[index], idle);
    end
  endtask

  task automatic multipass_case(input string name, input int idle);
    logic [31:0] counters [0:3][0:3];
    logic [31:0] bit_errors;
    logic [31:0] value;
    int errors_at_start;
    int passes;
`ifdef PIN_MONITOR
    u_pins.load(name);
`endif
    decode_case(name, 0, 0, idle);
    passes = active_passes(config_written);
    compare_stream(passes);
`ifdef PIN_MONITOR
    u_pins.check();
`else
    $display("NOTE pins %s: not compared, the bench is built without PIN_MONITOR", name);
`endif
    errors_at_start = total_errors();
    read_counters(counters, bit_errors);
    if (cfg[CFG_UNCORRECTABLE] != NOT_RUN && cfg[CFG_UNCORRECTABLE] > cfg[CFG_UNCORRECTABLE + passes - 1]) begin
      if (counters[passes - 1][2] >= counters[0][2]) begin
        fail($sformatf("%s: pass %0d leaves %0d uncorrectable codewords, pass 1 %0d", name, passes,
                       counters[passes - 1][2], counters[0][2]));
      end
    end
    if (passes > 1 && bit_errors == 0 && cfg[12] < 1000) begin
      fail($sformatf("%s: no channel bit error counted at this noise level", name));
    end
    u_apb.read(REG_IRQ_STATUS, value);
    if (value[1] != (counters[passes - 1][2] != 0) || irq != value[1]) begin
      fail($sformatf("%s: IRQ_STATUS %08h and irq %0b with %0d uncorrectable in the last pass", name, value, irq,
                     counters[passes - 1][2]));
    end
    report_group($sformatf("passes %s", name), errors_at_start,
                 $sformatf("uncorrectable %0d in pass 1, %0d in pass %0d, %0d channel bit errors, %0d%% idle cycles",
                           counters[0][2], counters[passes - 1][2], passes, bit_errors, idle));
  endtask

  // The case sends one group sync byte as 0x47 and corrupts another in the channel. Both groups and
  // the seven packets after each must leave whole and exact.
  task automatic test_group_sync();
    int groups;
    decode_case("group_sync", 0, 0, 0);
    compare_stream(active_passes(config_written));
    groups = (u_board.last_number + 1) / 8 - (u_board.first_number + 7) / 8;
    if (groups < 2) begin
      fail($sformatf("group_sync: packets %0d to %0d hold %0d whole groups of eight, not two", u_board.first_number,
                     u_board.last_number, groups));
    end
  endtask

  // DECODING FIELDS WRITTEN IN MID-PACKET
  // The stream starts again at its first symbol with every write, so that each epoch decodes the case
  // from near its start. At rate 1/2 a symbol is a whole puncture period, so the phase holds across
  // the jump. The core restarts a few symbols after the jump, and the lock then comes later than in
  // the model's run from the first symbol, so the first packet is only bounded below.
  task automatic restart_by_write(input string what, input logic [11:0] addr, input logic [31:0] value,
                                  input bit in_packet, input bit expect_output);
    int errors_at_start;
    int first_allowed;
    errors_at_start = total_errors();
    if (in_packet) begin
      wait_mid_packet(20_000);
    end
    u_source.jump(0);
    restarting_write(addr, value);
    wait_acknowledged(what);
    u_board.begin_epoch(config_written[1], active_passes(config_written));
    u_board.compare_model = 1'b0;
    u_board.clear_results();
    if (!expect_output) begin
      repeat (6000) @(negedge clk);
      if (locked_seen || u_board.good_packets + u_board.error_packets != 0) begin
        fail($sformatf("%s: lock or output where none can be", what));
      end
      report_group($sformatf("write %s", what), errors_at_start, "no lock and no output");
      return;
    end
    clear_counters();
    wait_lock(80_000, what);
    wait_packets(2, longint'(active_passes(config_written)) * DELAY_STEPS * 2 + 40_000, what);
    check_counted_since_lock(what);
    first_allowed = (cfg[CFG_FIRST_PACKET] == NOT_RUN) ? 0 : cfg[CFG_FIRST_PACKET];
    if (u_board.first_seen < first_allowed) begin
      fail($sformatf("%s: packet %0d leaves before the first codeword after the new lock (%0d)", what,
                     u_board.first_seen, first_allowed));
    end
    report_group($sformatf("write %s", what), errors_at_start,
                 $sformatf("lock at step %0d of the stream, first packet %0d, %0d cycles after the lock, %0d cut",
                           steps_of(lock_taken), u_board.first_seen, u_board.first_gap, u_board.cut_packets));
  endtask

  // Codewords are counted only from the first one after the lock, which is also the first packet out,
  // so the last active pass has counted the packets out and the few decoded behind them.
  task automatic check_counted_since_lock(input string what);
    logic [31:0] value;
    int packets;
    packets = u_board.good_packets + u_board.error_packets;
    u_apb.read(pass_register(active_passes(config_written), 0), value);
    if (value < packets || value > packets + 3) begin
      fail($sformatf("%s: pass %0d counts %0d codewords since the restart with %0d packets out", what,
                     active_passes(config_written), value, packets));
    end
  endtask

  task automatic test_config_change();
    int part;
    string name;
    logic [31:0] base_config;
    if (!$value$plusargs("part=%d", part)) begin
      part = 1;
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "workload";
    end
    decode_case(name, 1, 2, 0);
    if (cfg[CFG_RATE] != 0) begin
      fail($sformatf("%s: the mid-packet writes need a rate 1/2 case", name));
    end
    base_config = make_config(1'b0, 1'b1, 1, 6'h01, cfg[CFG_SYNC][7:0]);
    if (part == 1) begin
      restart_by_write("HYPOTHESIS fixed off", REG_HYPOTHESIS,
                       make_hypothesis(1'b0, cfg[CFG_RATE], cfg[CFG_PHASE], cfg[CFG_MAPPING]), 1'b1, 1'b1);
      restart_by_write("CONFIG rate mask", REG_CONFIG, base_config | 32'h0000_1000, 1'b1, 1'b1);
      restart_by_write("CONFIG DSS sync byte", REG_CONFIG, (base_config & ~32'h00FF_0000) | 32'h00A5_1000, 1'b1, 1'b1);
      restart_by_write("HYPOTHESIS fixed on", REG_HYPOTHESIS,
                       make_hypothesis(1'b1, cfg[CFG_RATE], cfg[CFG_PHASE], cfg[CFG_MAPPING]), 1'b1, 1'b1);
    end else begin
      restart_by_write("CONFIG standard DSS", REG_CONFIG, config_written | 32'h1, 1'b1, 1'b0);
      restart_by_write("CONFIG standard DVB-S", REG_CONFIG, config_written & ~32'h1, 1'b0, 1'b1);
      restart_by_write("CONFIG descrambler off", REG_CONFIG, config_written & ~32'h2, 1'b1, 1'b1);
      restart_by_write("CONFIG descrambler on", REG_CONFIG, config_written | 32'h2, 1'b1, 1'b1);
      if (num_passes >= 2) begin
        restart_by_write("CONFIG passes 2", REG_CONFIG, (config_written & ~32'hC) | 32'h8, 1'b1, 1'b1);
      end
    end
  endtask

  // RESETS
  // Resets move 1 ns after a falling edge, so that no monitor samples them in the same time step.
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    counters_moved();
    repeat (cycles) @(negedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    @(negedge pclk);
    #1;
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    #1;
    presetn = 1'b1;
  endtask

  task automatic pulse_both_resets(input int core_cycles, input int apb_cycles);
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    counters_moved();
    fork
      begin
        repeat (core_cycles) @(negedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        repeat (apb_cycles) @(negedge pclk);
        #1;
        presetn = 1'b1;
      end
    join
  endtask

  task automatic check_registers_hold(input logic [31:0] config_value, input logic [31:0] hypothesis_value,
                                      input logic [31:0] thresholds_value, input string what);
    u_apb.expect_read(REG_CONFIG, config_value, CONFIG_MASK, what);
    u_apb.expect_read(REG_HYPOTHESIS, hypothesis_value, HYPOTHESIS_MASK, what);
    u_apb.expect_read(REG_THRESHOLDS, thresholds_value, 32'hFFFF, what);
  endtask

  task automatic check_defaults(input string what);
    check_registers_hold(config_reset(), 32'h0, THRESHOLDS_RESET, what);
    u_apb.expect_read(REG_NODE_THRESHOLD, NODE_RESET, 32'hFFFF, what);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, 32'h3, what);
  endtask

  // The core shows its configuration in STATUS: a fixed hypothesis as written, and the default search
  // by rate 1/2 hypotheses, where both fixed hypotheses of the sweep have other rates.
  task automatic check_core_runs(input logic [31:0] hypothesis_value, input string what);
    logic [31:0] value;
    int agreeing;
    agreeing = 0;
    repeat (32) @(negedge pclk);
    for (int attempt = 0; attempt < 60 && agreeing < 3; attempt++) begin
      repeat (8) @(negedge pclk);
      u_apb.read(REG_STATUS, value);
      if (hypothesis_value[0] ? (value[14:4] == hypothesis_value[14:4]) : (value[6:4] == 3'd0 && value[0] == 1'b0)) begin
        agreeing++;
      end else begin
        agreeing = 0;
      end
    end
    if (agreeing < 3) begin
      fail($sformatf("%s: the core does not run %s; STATUS %08h", what,
                     hypothesis_value[0] ? "the written hypothesis" : "the default search", value));
    end
  endtask

  // Each reset alone in mid-packet, with an APB transfer and a symbol offer in the first cycle after
  // it. The stream starts again at its first symbol, so a core reset must lock as the model does.
  task automatic test_resets();
    int errors_at_start;
    string name;
    logic [31:0] value;
    logic [31:0] config_value;
    logic [31:0] hypothesis_value;
    bit slverr;
    if (!$value$plusargs("case=%s", name)) begin
      name = "clean";
    end
    decode_case(name, 0, -1, 0);
    config_value = config_written;
    hypothesis_value = hypothesis_written;

    // CORE RESET ALONE
    errors_at_start = total_errors();
    wait_mid_packet(20_000);
    fork
      begin
        @(negedge clk);
        #1;
        rst_n = 1'b0;
        counters_moved();
        u_source.jump(0);
        u_board.begin_epoch(config_value[1], active_passes(config_value));
        u_board.clear_results();
        lock_tracking_reset(1'b1);
        repeat (4 + $urandom_range(6)) @(negedge clk);
        #1;
        rst_n = 1'b1;
      end
      begin
        @(posedge rst_n);
        u_apb.expect_read(REG_CONFIG, config_value, CONFIG_MASK, "first cycle after the core reset");
      end
    join
    check_registers_hold(config_value, hypothesis_value, thresholds_written, "core reset");
    for (int attempt = 0; attempt < 100; attempt++) begin
      u_apb.read(pass_register(1, 0), value);
      if (value == 0) begin
        break;
      end
      repeat (4) @(negedge pclk);
    end
    if (value != 0) begin
      fail($sformatf("core reset: PASS1_CODEWORDS still reads %0d", value));
    end
    wait_lock(steps_of(cfg[CFG_SYMBOLS]) * 2, "core reset");
    check_lock_step("core reset");
    wait_first_packet(2 * DELAY_STEPS + 40_000, "core reset");
    check_first_packet("core reset");
    check_counted_since_lock("core reset");
    report_group("core reset alone", errors_at_start,
                 $sformatf("configuration kept, counters cleared, lock at step %0d, first packet %0d",
                           steps_of(lock_taken), u_board.first_seen));

    // APB RESET ALONE
    // Symbols flow through the reset and stop at its release, so that the restart that follows lands
    // between two streams and the core sees the case from its first symbol. The defaults differ from
    // the case only in the active passes, so the lock comes as in the model, and no packet can leave
    // before the stream ends.
    errors_at_start = total_errors();
    wait_mid_packet(20_000);
    poll_stop();
    u_board.restart_requested();
    lock_tracking_reset(1'b0);
    u_apb.zero_wait = 1'b0;
    fork
      pulse_apb_reset(4 + $urandom_range(6));
      begin
        @(posedge presetn);
        u_source.running = 1'b0;
        u_apb.transfer(1'b0, REG_CONFIG, '0, 4'h0, value, slverr);
        if (value !== config_reset() || u_apb.last_wait < 1) begin
          fail($sformatf("first cycle after the APB reset: CONFIG %08h after %0d wait states", value, u_apb.last_wait));
        end
      end
    join
    u_apb.zero_wait = 1'b1;
    config_written = config_reset();
    hypothesis_written = 32'h0;
    thresholds_written = THRESHOLDS_RESET;
    wait_acknowledged("APB reset");
    u_source.start(0);
    u_board.begin_epoch(1'b1, num_passes);
    u_board.compare_model = 1'b0;
    u_board.clear_results();
    check_defaults("APB reset");
    poll_enable = 1'b1;
    wait_lock(steps_of(cfg[CFG_SYMBOLS]) * 2, "APB reset");
    if (locked_seen) begin
      check_hypothesis(lock_status, "APB reset");
      check_lock_step("APB reset");
    end
    wait_stream_end(steps_of(cfg[CFG_SYMBOLS]) * 2);
    if (u_board.good_packets + u_board.error_packets != 0) begin
      fail($sformatf("APB reset: %0d packets out, where %0d passes leave none", u_board.good_packets + u_board.error_packets,
                     num_passes));
    end
    report_group("APB reset alone", errors_at_start,
                 $sformatf("defaults read back, lock at step %0d, no packet from %0d passes", steps_of(lock_taken), num_passes));

    // BOTH RESETS AT THEIR MINIMUM
    errors_at_start = total_errors();
    u_source.start(0);
    configure(config_value, hypothesis_value, THRESHOLDS_RESET);
    repeat (2000) @(negedge clk);
    poll_stop();
    u_apb.zero_wait = 1'b0;
    fork
      pulse_both_resets(4, 4);
      begin
        @(negedge rst_n);
        u_board.begin_epoch(1'b1, num_passes);
        lock_tracking_reset(1'b1);
      end
      begin
        @(posedge presetn);
        u_apb.transfer(1'b0, REG_ID, '0, 4'h0, value, slverr);
        if (value !== (32'h4D46_0300 | num_passes)) begin
          fail($sformatf("first cycle after both resets: ID reads %08h", value));
        end
      end
    join
    u_apb.zero_wait = 1'b1;
    config_written = config_reset();
    hypothesis_written = 32'h0;
    wait_acknowledged("both resets");
    check_defaults("both resets");
    report_group("both resets", errors_at_start, "defaults read back after both resets at their minimum");
  endtask

  // RESETS OVER A CONFIGURATION TRANSFER
  // kind 0 resets the core, 1 the APB side, 2 both, each at its minimum length, starting offset clk
  // cycles after a HYPOTHESIS write.
  task automatic sweep_one(input int kind, input int offset, input int writes, input logic [31:0] first_value,
                           input logic [31:0] second_value, input int core_cycles, input int apb_cycles);
    logic [31:0] expected;
    string what;
    what = $sformatf("%s reset %0d cycles after %0d writes", (kind == 0) ? "core" : (kind == 1) ? "APB" : "both",
                     offset, writes);
    if (writes >= 1) begin
      u_apb.write(REG_HYPOTHESIS, first_value);
      hypothesis_written = first_value;
    end
    if (writes >= 2) begin
      u_apb.write(REG_HYPOTHESIS, second_value);
      hypothesis_written = second_value;
    end
    repeat (offset) @(negedge clk);
    u_apb.zero_wait = 1'b0;
    case (kind)
      0: pulse_core_reset(core_cycles);
      1: pulse_apb_reset(apb_cycles);
      default: pulse_both_resets(core_cycles, apb_cycles);
    endcase
    if (kind != 0) begin
      hypothesis_written = 32'h0;
      config_written = config_reset();
      thresholds_written = THRESHOLDS_RESET;
    end
    expected = hypothesis_written;
    u_apb.expect_read(REG_HYPOTHESIS, expected, HYPOTHESIS_MASK, what);
    u_apb.zero_wait = 1'b1;
    u_apb.expect_read(REG_CONFIG, config_written, CONFIG_MASK, what);
    wait_acknowledged(what);
    check_core_runs(expected, what);
  endtask

  task automatic test_reset_sweep();
    int errors_at_start;
    string name;
    logic [31:0] value_a;
    logic [31:0] value_b;
    int scenarios;
    if (!$value$plusargs("case=%s", name)) begin
      name = "acq_r34_m4";
    end
    load_case(name);
    value_a = make_hypothesis(1'b1, 2, 3, 5);
    value_b = make_hypothesis(1'b1, 3, 4, 1);
    if (value_a == make_hypothesis(1'b1, cfg[CFG_RATE], cfg[CFG_PHASE], cfg[CFG_MAPPING])) begin
      value_a = make_hypothesis(1'b1, 1, 2, 4);
    end
    if (value_b == make_hypothesis(1'b1, cfg[CFG_RATE], cfg[CFG_PHASE], cfg[CFG_MAPPING])) begin
      value_b = make_hypothesis(1'b1, 4, 5, 0);
    end
    if (cfg[CFG_RATE] == 0) begin
      fail($sformatf("%s: the sweep needs a stream of a rate other than 1/2", name));
    end
    u_source.wrap = 1'b1;
    u_source.idle_percent = 5;
    u_source.start(0);
    configure(config_reset(), value_a, THRESHOLDS_RESET);
    hypothesis_written = value_a;
    scenarios = 0;

    // WRITES BEFORE A RESET
    errors_at_start = total_errors();
    for (int kind = 0; kind < 3; kind++) begin
      for (int writes = 0; writes < 3; writes++) begin
        u_apb.write(REG_HYPOTHESIS, value_a);
        hypothesis_written = value_a;
        wait_acknowledged("setup");
        repeat (40) @(negedge pclk);
        sweep_one(kind, 60, writes, value_b, value_a, 4, 4);
        scenarios++;
      end
    end
    report_group("resets after 0, 1 and 2 writes", errors_at_start, $sformatf("%0d scenarios", scenarios));

    // SWEEP OVER THE TRANSFER
    errors_at_start = total_errors();
    scenarios = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= 36; offset += (kind == 0) ? 1 : 2) begin
        u_apb.write(REG_HYPOTHESIS, value_a);
        hypothesis_written = value_a;
        wait_acknowledged("setup");
        sweep_one(kind, offset, 1, value_b, value_a, 4, 4);
        scenarios++;
      end
    end
    report_group("minimum resets in each cycle of a transfer", errors_at_start, $sformatf("%0d scenarios", scenarios));

    // RANDOM START STATES
    errors_at_start = total_errors();
    for (int trial = 0; trial < 12; trial++) begin
      int kind;
      logic [31:0] enable;
      kind = $urandom_range(2);
      thresholds_written = make_thresholds(1 + $urandom_range(14), 1 + $urandom_range(14), 1 + $urandom_range(254));
      enable = 32'($urandom_range(3));
      u_apb.write(REG_THRESHOLDS, thresholds_written);
      u_apb.write(REG_IRQ_ENABLE, enable);
      u_apb.write(REG_HYPOTHESIS, value_a);
      hypothesis_written = value_a;
      repeat ($urandom_range(3000)) @(negedge clk);
      sweep_one(kind, $urandom_range(40), 1 + $urandom_range(1), value_b, value_a, 4 + $urandom_range(3),
                4 + $urandom_range(3));
      if (kind != 0) begin
        enable = 32'h0;
      end
      u_apb.expect_read(REG_THRESHOLDS, thresholds_written, 32'hFFFF, "random start");
      u_apb.expect_read(REG_IRQ_ENABLE, enable, 32'h3, "random start");
    end
    report_group("minimum resets from random states", errors_at_start, "12 scenarios");
  endtask

  // RESETS ACROSS THE CROSSINGS
  // The bench reaches nothing inside the design, so the two transfers are found at the ports. A
  // configuration transfer starts with the write that completes on the APB. A status transfer starts
  // when the one before it is taken, which shows as the change of STATUS after a restarting write; a
  // back-to-back read finds that change to within 2 pclk cycles.
  localparam logic [31:0] STATUS_FIELDS    = 32'h0007_7771;
  localparam logic [11:0] REG_UNMAPPED     = 12'h100;
  localparam int          WATCHED_COUNTERS = 5;
  localparam int          CORE_MINIMUM     = 4;
  localparam int          APB_MINIMUM      = 4;
  localparam int          SUPERFRAME_STEPS = 7008;   // DSS, the shorter superframe
  localparam real         CORE_ARRIVAL_NS  = 240.0;  // register values at the core after rst_n
  localparam real         APB_ARRIVAL_NS   = 200.0;  // reset values at the core after presetn
  localparam int          LATE_WAITS       = 2;      // setup at edge 1, apb_ready low at edges 2 and 3
  localparam int          HELD_CODEWORDS   = 12;

  string       scenario;
  int          scenario_misses;
  logic [31:0] node_written;
  logic [31:0] enable_written;
  logic [31:0] hypotheses [0:3];
  int          hypothesis_turn;

  // What STATUS may show
  bit          status_zero_allowed;
  bit          status_kept_valid;
  logic [31:0] status_kept;            // last value before a core reset, shown until the transfer ends
  logic [31:0] status_last;
  bit          status_lock_possible;
  realtime     status_lock_after;
  bit          status_unlocked_seen;
  bit          status_locked_seen;

  // What the counters may show
  logic [31:0] count_held [0:WATCHED_COUNTERS-1];
  logic [31:0] count_old  [0:WATCHED_COUNTERS-1];

  // Transfer lengths seen at the ports
  int          config_pclk;
  int          config_clk;
  int          status_pclk;
  int          status_clk;
  int          ready_worst;
  int          ready_cycles;         // from the last release to sym_ready, -1 while it stays low
  int          arrival_first;
  int          arrival_last;

  bit          watch_on;
  bit          watch_busy;
  int          watch_turn;
  int          status_reads;
  bit          irq_quiet;
  bit          ts_quiet;
  bit          irq_reported;
  bit          ts_reported;

  always @(negedge pclk) begin
    if (irq_quiet && presetn === 1'b1 && irq !== 1'b0) begin
      if (!irq_reported) begin
        fail($sformatf("%s: irq is %b, where no interrupt cause can be set", scenario, irq));
      end
      irq_reported = 1'b1;
    end else begin
      irq_reported = 1'b0;
    end
  end

  always @(negedge clk) begin
    if (ts_quiet && {ts_valid, ts_start, ts_error} !== 3'b000) begin
      if (!ts_reported) begin
        fail($sformatf("%s: ts_valid %b, ts_start %b, ts_error %b before any codeword can leave", scenario,
                       ts_valid, ts_start, ts_error));
      end
      ts_reported = 1'b1;
    end else begin
      ts_reported = 1'b0;
    end
  end

  // Literals of unequal length in a conditional are padded as a vector, so pick between strings.
  function automatic string choose(input bit choice, input string when_set, input string when_clear);
    return choice ? when_set : when_clear;
  endfunction

  // RESET TABLE
  // Edge n is the n-th rising pclk edge after the (later) reset pin rises, and a read belongs to the
  // edge that samples its setup phase. table_kind is the kind of the last reset while no register
  // has been written since, else -1.
  longint pclk_edges;
  longint setup_edge;
  longint rise_edge;
  int     table_kind;

  always @(posedge pclk) begin
    pclk_edges++;
    if (apb_sel === 1'b1 && apb_enable === 1'b0) begin
      setup_edge = pclk_edges;
    end
  end

  always @(negedge clk) begin
    if (ts_quiet && rst_n !== 1'b1 && ts_data !== 8'h00) begin
      if (!ts_reported) begin
        fail($sformatf("%s: ts_data %02h while rst_n is low", scenario, ts_data));
      end
      ts_reported = 1'b1;
    end
  end

  function automatic void reset_fell(input int kind);
    table_kind = kind;
    rise_edge = pclk_edges + 1000;
  endfunction

  function automatic int read_edge();
    return int'(setup_edge - rise_edge);
  endfunction

  function automatic string kind_name(input int kind);
    return choose(kind == 0, "core", choose(kind == 1, "APB", "both"));
  endfunction

  function automatic logic [11:0] watched_register(input int index);
    return (index < 4) ? pass_register(1, index) : REG_BIT_ERRORS;
  endfunction

  function automatic int period_of(input int rate_code);
    int periods [8] = '{2, 3, 4, 6, 8, 7, 2, 2};
    return periods[rate_code];
  endfunction

  // Hypotheses of the default search: enabled rates of the standard, every phase, mappings 0, 1, 4, 5
  function automatic bit searched(input logic [31:0] value, input logic [31:0] config_value);
    int rate;
    rate = value[6:4];
    if (config_value[0] ? !(rate == 5 || rate == 0 || rate == 1) : rate > 4) begin
      return 1'b0;
    end
    return config_value[8 + rate] && value[10:8] < period_of(rate) && value[13] == 1'b0;
  endfunction

  function automatic string status_text(input logic [31:0] value);
    return $sformatf("%s %s superframe %0d", choose(value[0], "locked", "unlocked"),
                     hypothesis_text(value[6:4], value[10:8], value[14:12]), value[18:16]);
  endfunction

  function automatic void scenario_fail(input string text);
    if (scenario_misses == 0) begin
      fail(text);
    end else begin
      errors++;
    end
    scenario_misses++;
  endfunction

  // A STATUS value is one the core held under the configuration in the registers. The last value
  // before a core reset may stay until the transfer after it ends, and zero only follows a restarting
  // write or an APB reset.
  function automatic void check_status(input logic [31:0] value);
    logic [31:0] fields;
    bit legal;
    fields = value & STATUS_FIELDS;
    status_reads++;
    if ((value & ~(STATUS_FIELDS | 32'h2)) != 0) begin
      scenario_fail($sformatf("%s: STATUS %08h sets reserved bits", scenario, value));
    end
    status_last = fields;
    check_status_table(value);
    if (status_kept_valid && fields == status_kept) begin
      return;
    end
    status_kept_valid = 1'b0;
    if (fields == 0) begin
      legal = status_zero_allowed || (!hypothesis_written[0] && searched(fields, config_written));
    end else if (fields[0]) begin
      legal = status_lock_possible && $realtime >= status_lock_after && hypothesis_written[0]
            && fields[14:4] == hypothesis_written[14:4] && fields[18:16] < (config_written[0] ? 6 : 8);
    end else if (hypothesis_written[0]) begin
      legal = fields[18:16] == 0 && fields[14:4] == hypothesis_written[14:4];
    end else begin
      legal = fields[18:16] == 0 && searched(fields, config_written);
    end
    if (!legal) begin
      scenario_fail($sformatf("%s: STATUS reads %s (%08h), registers hold %s%s", scenario, status_text(value), value,
                              choose(hypothesis_written[0], "fixed ", "search, "),
                              hypothesis_written[0] ? hypothesis_text(hypothesis_written[6:4], hypothesis_written[10:8],
                                                                      hypothesis_written[14:12]) : "no fixed hypothesis"));
      return;
    end
    if (fields != 0 && hypothesis_written[0]) begin
      status_zero_allowed = 1'b0;
    end
    if (fields[0]) begin
      status_locked_seen = 1'b1;
    end else begin
      status_unlocked_seen = 1'b1;
    end
  endfunction

  function automatic void check_status_table(input logic [31:0] value);
    int edge_number;
    string wrong;
    edge_number = read_edge();
    wrong = "";
    case (table_kind)
      0: begin
        if (edge_number <= 11 && status_kept_valid && value[0] != status_kept[0]) wrong = "another lock than before";
        if (edge_number >= 25 && value[0]) wrong = "lock after the snapshot taken after the reset";
        if (edge_number >= 18 && value[1]) wrong = "pending";
      end
      1: begin
        if (edge_number <= 13 && (value & STATUS_FIELDS) != 0) wrong = "fields before a snapshot can arrive";
        if (edge_number <= 4 && !value[1]) wrong = "not pending";
        if (edge_number >= 17 && value[1]) wrong = "pending";
      end
      2: begin
        if (edge_number <= 11 && (value & STATUS_FIELDS) != 0) wrong = "fields before a snapshot can arrive";
        if (edge_number <= 4 && !value[1]) wrong = "not pending";
        if (edge_number >= 24 && value[1]) wrong = "pending";
      end
      default: ;
    endcase
    if (wrong != "") begin
      scenario_fail($sformatf("%s: STATUS %08h at edge %0d shows %s", scenario, value, edge_number, wrong));
    end
  endfunction

  function automatic void check_count_table(input int index, input logic [31:0] value);
    int edge_number;
    logic [31:0] expected;
    bit known;
    edge_number = read_edge();
    known = 1'b1;
    case (table_kind)
      0: begin
        if (edge_number <= 11) expected = count_old[index];
        else if (edge_number >= 25) expected = 0;
        else known = 1'b0;
      end
      1: begin
        if (edge_number <= 13) expected = 0;
        else if (edge_number >= 22) expected = count_held[index];
        else known = 1'b0;
      end
      2: expected = 0;
      default: known = 1'b0;
    endcase
    if (known && value != expected) begin
      scenario_fail($sformatf("%s: %03h reads %0d at edge %0d, the reset table gives %0d", scenario,
                              watched_register(index), value, edge_number, expected));
    end
  endfunction

  function automatic void check_count(input int index, input logic [31:0] value);
    check_count_table(index, value);
    if (value == count_held[index]) begin
      count_old[index] = count_held[index];
    end else if (value != count_old[index]) begin
      scenario_fail($sformatf("%s: %03h reads %0d (%08h), the core holds %0d and the register showed %0d", scenario,
                              watched_register(index), value, value, count_held[index], count_old[index]));
    end
  endfunction

  // EVENTS
  function automatic void restart_written();
    status_zero_allowed = 1'b1;
    status_kept_valid = 1'b0;
    status_unlocked_seen = 1'b0;
    status_locked_seen = 1'b0;
    status_lock_after = $realtime + SUPERFRAME_STEPS * period_ns;
  endfunction

  function automatic void core_reset_taken();
    status_kept = status_last;
    status_kept_valid = 1'b1;
    status_unlocked_seen = 1'b0;
    status_locked_seen = 1'b0;
    status_lock_after = $realtime + SUPERFRAME_STEPS * period_ns;
    for (int index = 0; index < WATCHED_COUNTERS; index++) begin
      count_old[index] = count_held[index];
      count_held[index] = 0;
    end
    counters_moved();
  endfunction

  function automatic void apb_reset_taken();
    config_written = config_reset();
    hypothesis_written = 32'h0;
    thresholds_written = THRESHOLDS_RESET;
    node_written = NODE_RESET;
    enable_written = 32'h0;
    restart_written();
    for (int index = 0; index < WATCHED_COUNTERS; index++) begin
      count_old[index] = 0;
    end
  endfunction

  task automatic crossing_write(input logic [11:0] addr, input logic [31:0] value);
    restarting_write(addr, value);
    restart_written();
  endtask

  function automatic logic [31:0] next_hypothesis();
    hypothesis_turn = (hypothesis_turn + 1) % 4;
    return hypotheses[hypothesis_turn];
  endfunction

  // A fixed hypothesis that no default search reaches and that does not fit the stream
  function automatic logic [31:0] random_hypothesis();
    int rate;
    rate = 1 + $urandom_range(3);
    return make_hypothesis(1'b1, rate, $urandom_range(period_of(rate) - 1), 2 + $urandom_range(1) + 4 * $urandom_range(1));
  endfunction

  // STATUS AND COUNTER WATCH
  task automatic watch_loop();
    logic [31:0] value;
    watch_busy = 1'b1;
    while (watch_on) begin
      u_apb.read(REG_STATUS, value);
      check_status(value);
      if (!watch_on) begin
        break;
      end
      u_apb.read(watched_register(watch_turn), value);
      check_count(watch_turn, value);
      watch_turn = (watch_turn + 1) % WATCHED_COUNTERS;
    end
    watch_busy = 1'b0;
  endtask

  task automatic watch_start();
    watch_on = 1'b1;
    fork
      watch_loop();
    join_none
    #0;
  endtask

  task automatic watch_stop();
    watch_on = 1'b0;
    while (watch_busy) begin
      @(negedge pclk);
    end
  endtask

  // Reads STATUS back to back until the hypothesis just written shows.
  task automatic wait_arrival(input int limit, output int cycles);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    cycles = -1;
    while ($realtime - start < limit * PCLK_PERIOD) begin
      u_apb.read(REG_STATUS, value);
      check_status(value);
      if ((value & STATUS_FIELDS) != 0 && value[14:4] == hypothesis_written[14:4]) begin
        cycles = int'(($realtime - start) / PCLK_PERIOD);
        return;
      end
    end
  endtask

  task automatic wait_not_pending(input int limit, output int cycles);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    cycles = -1;
    while ($realtime - start < limit * PCLK_PERIOD) begin
      u_apb.read(REG_STATUS, value);
      check_status(value);
      if (!value[1]) begin
        cycles = int'(($realtime - start) / PCLK_PERIOD);
        return;
      end
    end
  endtask

  // Clock cycles from a release until sym_ready rises
  task automatic time_ready(input realtime limit);
    realtime start;
    int cycles;
    start = $realtime;
    cycles = 0;
    ready_cycles = -1;
    while (sym_ready !== 1'b1 && $realtime - start < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (sym_ready === 1'b1) begin
      ready_cycles = cycles;
    end
  endtask

  // TRANSFER LENGTHS
  task automatic measure_transfers();
    int cycles;
    config_pclk = 0;
    arrival_first = 1000;
    arrival_last = 0;
    for (int trial = 0; trial < 8; trial++) begin
      repeat ($urandom_range(7)) @(negedge clk);
      crossing_write(REG_HYPOTHESIS, next_hypothesis());
      wait_not_pending(200, cycles);
      if (cycles < 0) begin
        fail("transfer length: STATUS stays pending");
        continue;
      end
      config_pclk = (cycles > config_pclk) ? cycles : config_pclk;
      wait_arrival(200, cycles);
      if (cycles < 0) begin
        fail("transfer length: no snapshot arrives after a write");
        continue;
      end
      arrival_first = (cycles < arrival_first) ? cycles : arrival_first;
      arrival_last = (cycles > arrival_last) ? cycles : arrival_last;
    end
    config_pclk += 2;
    config_clk = int'($ceil(config_pclk * PCLK_PERIOD / period_ns));
    status_pclk = 2 * config_pclk;
    status_clk = 2 * config_clk;
  endtask

  // ONE SCENARIO
  // kind 0 resets the core, 1 the APB side and 2 both. origin 0 counts the offset from a restarting
  // write, 1 from the snapshot arrival after it. access picks the first APB transfer after presetn:
  // 0 reads CONFIG with its setup at edge 1, 1 writes HYPOTHESIS at edge 1, 2 reads STATUS at edge 3.
  task automatic crossing_scenario(input int kind, input int origin, input int offset, input int access,
                                   input int core_cycles, input int apb_cycles, input logic [31:0] origin_value,
                                   input string group);
    logic [31:0] value;
    logic [31:0] first_value;
    bit slverr;
    bit ready_early;
    int cycles;
    realtime released;
    scenario = $sformatf("%s: %s reset %0d %s cycles after %s", group, kind_name(kind), offset,
                         choose(kind == 1, "pclk", "clk"), choose(origin, "a snapshot arrival", "a restarting write"));
    scenario_misses = 0;
    ready_cycles = 0;
    released = $realtime;

    // ORIGIN
    crossing_write(REG_HYPOTHESIS, origin_value);
    if (origin == 1) begin
      wait_arrival(4 * status_pclk + 40, cycles);
      if (cycles < 0) begin
        scenario_fail($sformatf("%s: no snapshot arrives after the write", scenario));
      end
    end

    // RESET
    if (kind == 0) begin
      watch_start();
      repeat (offset) @(negedge clk);
      fork
        pulse_core_reset(core_cycles);
        begin
          @(negedge rst_n);
          reset_fell(0);
          core_reset_taken();
        end
      join
      released = $realtime;
      rise_edge = pclk_edges;
      fork
        time_ready(CORE_ARRIVAL_NS + 2 * period_ns);
      join_none
    end else begin
      if (kind == 1) begin
        repeat (offset) @(negedge pclk);
      end else begin
        repeat (offset) @(negedge clk);
      end
      u_apb.zero_wait = 1'b0;
      fork
        begin
          if (kind == 1) begin
            pulse_apb_reset(apb_cycles);
          end else begin
            pulse_both_resets(core_cycles, apb_cycles);
          end
        end
        begin
          @(negedge presetn);
          ready_early = 1'b0;
          while (presetn !== 1'b1) begin
            @(negedge clk);
            ready_early |= (kind == 2 && sym_ready !== 1'b0);
          end
          if (ready_early) begin
            scenario_fail($sformatf("%s: sym_ready is high before presetn ends", scenario));
          end
          released = $realtime;
          if (kind == 2) begin
            fork
              time_ready(APB_ARRIVAL_NS + 2 * period_ns);
            join_none
          end
        end
        begin
          @(posedge presetn);
          rise_edge = pclk_edges;
        end
        begin
          @(negedge presetn);
          reset_fell(kind);
          if (kind == 2) begin
            core_reset_taken();
          end
          apb_reset_taken();
          repeat (apb_cycles - 1 + ((access == 2) ? 2 : 0)) @(negedge pclk);
          if (access == 1) begin
            first_value = random_hypothesis();
            u_apb.transfer(1'b1, REG_HYPOTHESIS, first_value, 4'hF, value, slverr);
            hypothesis_written = first_value;
            restart_written();
            table_kind = -1;
          end else if (access == 2) begin
            u_apb.transfer(1'b0, REG_STATUS, '0, 4'h0, value, slverr);
            if (value !== 32'h0000_0002) begin
              scenario_fail($sformatf("%s: STATUS reads %08h at edge 3", scenario, value));
            end
          end else begin
            u_apb.transfer(1'b0, REG_CONFIG, '0, 4'h0, value, slverr);
            if ((value & CONFIG_MASK) !== config_reset()) begin
              scenario_fail($sformatf("%s: the first read after presetn gives CONFIG %08h", scenario, value));
            end
          end
          if (slverr || u_apb.last_wait != ((access == 2) ? 0 : LATE_WAITS)) begin
            scenario_fail($sformatf("%s: the first %s after presetn took %0d wait states, apb_slverr %b", scenario,
                                    choose(access, "write", "read"), u_apb.last_wait, slverr));
          end
        end
      join
      u_apb.zero_wait = 1'b1;
      watch_start();
    end

    // THE TRANSFER THAT FOLLOWS
    // The watch runs past edge 24, where the reset table has settled.
    repeat (status_pclk + 8) @(negedge pclk);
    watch_stop();
    if (kind != 1) begin
      while ($realtime - released < CORE_ARRIVAL_NS + 4 * period_ns) begin
        @(negedge clk);
      end
      if (ready_cycles < 0) begin
        scenario_fail($sformatf("%s: sym_ready still low %0.0f ns after the release", scenario,
                                (kind == 0) ? CORE_ARRIVAL_NS : APB_ARRIVAL_NS));
      end else if (ready_cycles > ready_worst) begin
        ready_worst = ready_cycles;
      end
    end
    crossing_later();
  endtask

  // A later write is applied, the snapshots after it arrive, and every register reads as it should.
  task automatic crossing_later();
    logic [31:0] value;
    bit slverr;
    bit probe_write;
    int cycles;
    table_kind = -1;
    if (enable_written != 32'h3 && irq_quiet) begin
      u_apb.write(REG_IRQ_ENABLE, 32'h3);
      enable_written = 32'h3;
    end
    crossing_write(REG_HYPOTHESIS, next_hypothesis());
    wait_not_pending(4 * config_pclk + 40, cycles);
    if (cycles < 0) begin
      scenario_fail($sformatf("%s: the write after the reset is never acknowledged", scenario));
    end
    wait_arrival(4 * status_pclk + 40, cycles);
    if (cycles < 0) begin
      scenario_fail($sformatf("%s: no snapshot of the write after the reset arrives", scenario));
    end
    u_apb.expect_read(REG_CONFIG, config_written, CONFIG_MASK, scenario);
    u_apb.expect_read(REG_HYPOTHESIS, hypothesis_written, HYPOTHESIS_MASK, scenario);
    u_apb.expect_read(REG_THRESHOLDS, thresholds_written, 32'hFFFF, scenario);
    u_apb.expect_read(REG_NODE_THRESHOLD, node_written, 32'hFFFF, scenario);
    u_apb.expect_read(REG_IRQ_ENABLE, enable_written, 32'h3, scenario);
    if (irq_quiet) begin
      u_apb.expect_read(REG_IRQ_STATUS, 32'h0, 32'h3, scenario);
    end
    for (int index = 0; index < WATCHED_COUNTERS; index++) begin
      u_apb.read(watched_register(index), value);
      if (value != count_held[index]) begin
        scenario_fail($sformatf("%s: %03h settles at %0d, the core holds %0d", scenario, watched_register(index),
                                value, count_held[index]));
      end
      count_old[index] = count_held[index];
    end
    probe_write = 1'($urandom);
    if (probe_write) begin
      u_apb.transfer(1'b1, REG_ID, $urandom, 4'hF, value, slverr);
      u_apb.expect_read(REG_ID, 32'h4D46_0300 | num_passes, 32'hFFFF_FFFF, scenario);
    end else begin
      u_apb.transfer(1'b0, REG_UNMAPPED, '0, 4'h0, value, slverr);
    end
    if (!slverr || (!probe_write && value != 0)) begin
      scenario_fail($sformatf("%s: %s gives apb_slverr %b and data %08h", scenario,
                              choose(probe_write, "a write to ID", "an unmapped read"), slverr, value));
    end
    if (scenario_misses > 1) begin
      $display("ERROR %0.1f ns: %s: %0d more misses in this scenario", $realtime, scenario, scenario_misses - 1);
    end
  endtask

  // LOCK RESTARTING
  // The core locks on the stream's own hypothesis, a reset lands at a random cycle, and the lock must
  // drop and come back under the same hypothesis. No lock can be shown within one superframe of the
  // restart.
  task automatic wait_status_lock(input longint limit, output bit locked);
    logic [31:0] value;
    longint start;
    start = cycle;
    locked = 1'b0;
    while (cycle - start < limit) begin
      repeat (8) @(negedge pclk);
      u_apb.read(REG_STATUS, value);
      check_status(value);
      if (value[0]) begin
        locked = 1'b1;
        return;
      end
    end
  endtask

  task automatic lock_scenario(input int kind, input logic [31:0] lock_config, input logic [31:0] lock_hypothesis,
                               input logic [31:0] lock_thresholds, input string group);
    logic [31:0] value;
    logic [31:0] enable;
    bit locked;
    bit slverr;
    longint limit;
    scenario = $sformatf("%s: %s reset", group, kind_name(kind));
    scenario_misses = 0;
    limit = 4 * SUPERFRAME_STEPS + 20_000;
    if (!status_locked_seen) begin
      wait_status_lock(limit, locked);
      if (!locked) begin
        scenario_fail($sformatf("%s: no lock before the reset", scenario));
        return;
      end
    end
    enable = 1 + $urandom_range(2);
    u_apb.write(REG_IRQ_ENABLE, enable);
    enable_written = enable;
    u_apb.write(REG_IRQ_STATUS, 32'h3);
    repeat ($urandom_range(40)) @(negedge clk);

    if (kind == 0) begin
      watch_start();
      fork
        pulse_core_reset(CORE_MINIMUM);
        begin
          @(negedge rst_n);
          reset_fell(0);
          core_reset_taken();
          u_source.jump(0);
        end
      join
      rise_edge = pclk_edges;
      repeat (status_pclk + 8) @(negedge pclk);
      watch_stop();
      table_kind = -1;
    end else begin
      u_apb.zero_wait = 1'b0;
      fork
        begin
          if (kind == 1) begin
            pulse_apb_reset(APB_MINIMUM);
          end else begin
            pulse_both_resets(CORE_MINIMUM, APB_MINIMUM);
          end
        end
        begin
          @(negedge presetn);
          u_source.running = 1'b0;
          if (kind == 2) begin
            core_reset_taken();
          end
          apb_reset_taken();
          repeat (APB_MINIMUM - 1) @(negedge pclk);
          u_apb.transfer(1'b1, REG_HYPOTHESIS, lock_hypothesis, 4'hF, value, slverr);
          hypothesis_written = lock_hypothesis;
          restart_written();
          table_kind = -1;
          if (slverr || u_apb.last_wait != LATE_WAITS) begin
            scenario_fail($sformatf("%s: the first write after presetn took %0d wait states, apb_slverr %b", scenario,
                                    u_apb.last_wait, slverr));
          end
        end
      join
      u_apb.zero_wait = 1'b1;
      u_apb.write(REG_THRESHOLDS, lock_thresholds);
      thresholds_written = lock_thresholds;
      crossing_write(REG_CONFIG, lock_config);
      u_apb.write(REG_IRQ_ENABLE, enable);
      enable_written = enable;
      wait_acknowledged(scenario);
      u_source.start(0);
    end

    // THE LOCK COMES BACK
    wait_status_lock(limit, locked);
    if (!locked) begin
      scenario_fail($sformatf("%s: no lock within %0d cycles of the reset", scenario, limit));
    end else if (!status_unlocked_seen) begin
      scenario_fail($sformatf("%s: STATUS never showed the lock dropped", scenario));
    end
    u_apb.read(REG_IRQ_STATUS, value);
    repeat (2) @(negedge pclk);
    if (value[0] !== 1'b1 || irq !== |(value[1:0] & enable[1:0])) begin
      scenario_fail($sformatf("%s: IRQ_STATUS %0b and irq %b after the lock came back, IRQ_ENABLE %0b", scenario,
                              value[1:0], irq, enable[1:0]));
    end
    u_apb.write(REG_IRQ_STATUS, 32'h3);
    repeat (2) @(negedge pclk);
    if (irq !== 1'b0) begin
      scenario_fail($sformatf("%s: irq stays high after IRQ_STATUS is cleared", scenario));
    end
    check_registers_hold(lock_config, lock_hypothesis, lock_thresholds, scenario);
    if (scenario_misses > 1) begin
      $display("ERROR %0.1f ns: %s: %0d more misses in this scenario", $realtime, scenario, scenario_misses - 1);
    end
  endtask

  // SETUP
  // The core decodes a noisy DSS case until pass 1 has counted a dozen codewords and then runs a
  // hypothesis that does not fit, so that the counters hold values other than zero.
  task automatic crossing_setup();
    logic [31:0] first [0:WATCHED_COUNTERS-1];
    logic [31:0] value;
    longint start;
    bit locked;
    load_case("dss_pinning");
    u_source.wrap = 1'b1;
    u_source.idle_percent = 0;
    u_source.running = 1'b0;
    clear_counters();
    apply_case_writes(0);
    node_written = NODE_RESET;
    for (int entry = 0; entry < 16 && case_writes[2 * entry] != NOT_RUN; entry++) begin
      if (case_writes[2 * entry][11:0] == REG_NODE_THRESHOLD) begin
        node_written = case_writes[2 * entry + 1];
      end
    end
    enable_written = 32'h0;
    u_source.start(0);
    restart_written();
    status_lock_possible = 1'b1;
    wait_status_lock(4 * SUPERFRAME_STEPS + 20_000, locked);
    if (!locked) begin
      fail("setup: dss_pinning does not lock");
    end
    start = cycle;
    value = 0;
    while (value < HELD_CODEWORDS && cycle - start < 60_000) begin
      repeat (64) @(negedge pclk);
      u_apb.read(pass_register(1, 0), value);
    end
    if (value < HELD_CODEWORDS) begin
      fail($sformatf("setup: pass 1 counts %0d codewords", value));
    end

    status_lock_possible = 1'b0;
    u_source.idle_percent = 5;
    crossing_write(REG_HYPOTHESIS, next_hypothesis());
    repeat (400) @(negedge pclk);
    for (int index = 0; index < WATCHED_COUNTERS; index++) begin
      u_apb.read(watched_register(index), first[index]);
    end
    repeat (200) @(negedge pclk);
    for (int index = 0; index < WATCHED_COUNTERS; index++) begin
      u_apb.read(watched_register(index), count_held[index]);
      count_old[index] = count_held[index];
      if (count_held[index] != first[index]) begin
        fail($sformatf("setup: %03h still counts after the restart", watched_register(index)));
      end
    end
    $display("NOTE counters held: codewords %0d, corrected %0d, uncorrectable %0d, bytes %0d, bit errors %0d",
             count_held[0], count_held[1], count_held[2], count_held[3], count_held[4]);
  endtask

  // COUNTER CLEAR IN FLIGHT
  // presetn falls 11 ns or 71 ns after the access phase of a clear completes. The first never reaches
  // the core and the second has, so the snapshot after the restart shows the totals or zero.
  task automatic clear_then_apb_reset(input int offset, input bit cleared);
    scenario = $sformatf("counter clear: APB reset %0d pclk cycles after it", offset);
    scenario_misses = 0;
    repeat (20) @(negedge pclk);
    u_apb.write(REG_COUNTER_CLEAR, 32'h1);
    repeat (offset) @(negedge pclk);
    u_apb.zero_wait = 1'b0;
    fork
      pulse_apb_reset(APB_MINIMUM);
      begin
        @(negedge presetn);
        reset_fell(1);
        apb_reset_taken();
        if (cleared) begin
          for (int index = 0; index < WATCHED_COUNTERS; index++) begin
            count_held[index] = 0;
          end
        end
      end
      begin
        @(posedge presetn);
        rise_edge = pclk_edges;
      end
    join
    u_apb.zero_wait = 1'b1;
    repeat (2) @(negedge pclk);
    watch_start();
    repeat (status_pclk + 8) @(negedge pclk);
    watch_stop();
    crossing_later();
  endtask

  // Each reset alone after 1 to 17 restarting writes, each acknowledged before the next one
  task automatic writes_then_reset(input int kind, output int count);
    int errors_at_start;
    int cycles;
    errors_at_start = total_errors();
    count = 0;
    for (int writes = 1; writes <= 17; writes++) begin
      for (int write = 1; write < writes; write++) begin
        crossing_write(REG_HYPOTHESIS, next_hypothesis());
        wait_not_pending(4 * config_pclk + 40, cycles);
      end
      crossing_scenario(kind, 0, (kind == 1) ? $urandom_range(config_pclk) : $urandom_range(config_clk), writes % 3,
                        CORE_MINIMUM, APB_MINIMUM, next_hypothesis(), $sformatf("%0d writes", writes));
      count++;
    end
    report_group($sformatf("%s reset after 1 to 17 writes", kind_name(kind)), errors_at_start,
                 $sformatf("%0d scenarios", count));
  endtask

  task automatic test_reset_crossing();
    int errors_at_start;
    int count;
    int accesses [0:2];
    logic [31:0] lock_config;
    logic [31:0] lock_hypothesis;
    logic [31:0] lock_thresholds;
    hypotheses[0] = make_hypothesis(1'b1, 1, 2, 3);
    hypotheses[1] = make_hypothesis(1'b1, 4, 5, 6);
    hypotheses[2] = make_hypothesis(1'b1, 3, 4, 7);
    hypotheses[3] = make_hypothesis(1'b1, 2, 1, 2);
    hypothesis_turn = 0;
    watch_on = 1'b0;
    watch_busy = 1'b0;
    watch_turn = 0;
    status_reads = 0;
    ready_worst = 0;
    scenario = "setup";
    scenario_misses = 0;
    status_kept_valid = 1'b0;
    status_last = 0;
    status_lock_possible = 1'b0;
    irq_quiet = 1'b0;
    ts_quiet = 1'b1;
    table_kind = -1;
    rise_edge = 0;
    poll_stop();

    errors_at_start = total_errors();
    crossing_setup();
    lock_config = config_written;
    lock_thresholds = thresholds_written;
    lock_hypothesis = make_hypothesis(1'b1, cfg[CFG_RATE], cfg[CFG_PHASE], cfg[CFG_MAPPING]);
    measure_transfers();
    report_group("crossing setup", errors_at_start,
                 $sformatf("counters held at %0d codewords, write to acknowledge within %0d pclk, then %0d to %0d pclk to the snapshot",
                           count_held[0], config_pclk - 2, arrival_first, arrival_last));

    u_apb.write(REG_IRQ_STATUS, 32'h3);
    u_apb.write(REG_IRQ_ENABLE, 32'h3);
    enable_written = 32'h3;
    irq_quiet = 1'b1;
    accesses = '{0, 0, 0};

    // APB RESET ALONE, WHILE THE COUNTERS HOLD
    for (int origin = 0; origin < 2; origin++) begin
      errors_at_start = total_errors();
      count = 0;
      for (int offset = 0; offset <= (origin ? status_pclk : config_pclk); offset++) begin
        crossing_scenario(1, origin, offset, count % 3, CORE_MINIMUM, APB_MINIMUM, next_hypothesis(),
                          choose(origin, "status transfer", "configuration transfer"));
        accesses[count % 3]++;
        count++;
      end
      report_group($sformatf("APB reset over a %s transfer", choose(origin, "status", "configuration")), errors_at_start,
                   $sformatf("%0d scenarios, pclk offsets 0 to %0d", count, origin ? status_pclk : config_pclk));
    end
    writes_then_reset(1, count);
    errors_at_start = total_errors();
    clear_then_apb_reset(0, 1'b0);
    clear_then_apb_reset(3, 1'b1);
    report_group("APB reset over a counter clear", errors_at_start, "2 scenarios, the totals kept and then cleared");

    // CORE RESET ALONE
    for (int origin = 0; origin < 2; origin++) begin
      errors_at_start = total_errors();
      count = 0;
      for (int offset = 0; offset <= (origin ? status_clk : config_clk); offset++) begin
        crossing_scenario(0, origin, offset, 0, CORE_MINIMUM, APB_MINIMUM, next_hypothesis(),
                          choose(origin, "status transfer", "configuration transfer"));
        count++;
      end
      report_group($sformatf("core reset over a %s transfer", choose(origin, "status", "configuration")), errors_at_start,
                   $sformatf("%0d scenarios, clk offsets 0 to %0d, sym_ready back within %0d clk cycles", count,
                             origin ? status_clk : config_clk, ready_worst));
    end
    writes_then_reset(0, count);

    // BOTH RESETS
    for (int origin = 0; origin < 2; origin++) begin
      errors_at_start = total_errors();
      count = 0;
      for (int offset = 0; offset <= (origin ? status_clk : config_clk); offset++) begin
        crossing_scenario(2, origin, offset, count % 3, CORE_MINIMUM, APB_MINIMUM, next_hypothesis(),
                          choose(origin, "status transfer", "configuration transfer"));
        accesses[count % 3]++;
        count++;
      end
      report_group($sformatf("both resets over a %s transfer", choose(origin, "status", "configuration")), errors_at_start,
                   $sformatf("%0d scenarios, clk offsets 0 to %0d", count, origin ? status_clk : config_clk));
    end

    // RANDOM START STATES
    errors_at_start = total_errors();
    count = 0;
    for (int trial = 0; trial < 24; trial++) begin
      int kind;
      int origin;
      int rate_mask;
      logic [31:0] config_value;
      kind = trial % 3;
      origin = $urandom_range(1);
      thresholds_written = make_thresholds(1 + $urandom_range(14), 1 + $urandom_range(14), 1 + $urandom_range(254));
      node_written = 32'($urandom_range(16'hFFFF));
      enable_written = 32'($urandom_range(3));
      rate_mask = 1 + $urandom_range(6'h3E);
      config_value = make_config(1'($urandom), 1'($urandom), 1 + $urandom_range(num_passes - 1), 6'(rate_mask),
                                 8'($urandom));
      u_apb.write(REG_THRESHOLDS, thresholds_written);
      u_apb.write(REG_NODE_THRESHOLD, node_written);
      u_apb.write(REG_IRQ_ENABLE, enable_written);
      crossing_write(REG_CONFIG, config_value);
      u_source.idle_percent = $urandom_range(20);
      repeat ($urandom_range(400)) @(negedge clk);
      crossing_scenario(kind, origin, (kind == 1) ? $urandom_range(origin ? status_pclk : config_pclk)
                                                  : $urandom_range(origin ? status_clk : config_clk),
                        $urandom_range(2), CORE_MINIMUM + $urandom_range(3), APB_MINIMUM + $urandom_range(3),
                        random_hypothesis(), "random start");
      count++;
    end
    u_source.idle_percent = 5;
    report_group("minimum and longer resets from random states", errors_at_start, $sformatf("%0d scenarios", count));

    // LOCK RESTARTING
    errors_at_start = total_errors();
    irq_quiet = 1'b0;
    status_lock_possible = 1'b1;
    u_apb.write(REG_THRESHOLDS, lock_thresholds);
    thresholds_written = lock_thresholds;
    u_source.running = 1'b0;
    crossing_write(REG_CONFIG, lock_config);
    crossing_write(REG_HYPOTHESIS, lock_hypothesis);
    wait_acknowledged("lock restarting");
    u_source.start(0);
    for (int kind = 0; kind < 3; kind++) begin
      lock_scenario(kind, lock_config, lock_hypothesis, lock_thresholds, "lock restarting");
    end
    report_group("lock restarting", errors_at_start,
                 $sformatf("3 scenarios, the lock dropped and came back as %s",
                           hypothesis_text(lock_hypothesis[6:4], lock_hypothesis[10:8], lock_hypothesis[14:12])));
    ts_quiet = 1'b0;
    $display("NOTE reset crossing: %0d STATUS reads checked, %0d CONFIG reads and %0d writes at edge 1, %0d STATUS reads at edge 3",
             status_reads, accesses[0], accesses[1], accesses[2]);
  endtask

  // REGISTERS
  task automatic test_registers();
    int errors_at_start;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] written;
    logic [31:0] previous;
    logic [31:0] later;
    bit slverr;
    string name;
    logic [11:0] unmapped [$];
    longint start_byte;
    longint taken_at_start;
    int burst_first;

    // RESET VALUES
    errors_at_start = total_errors();
    u_apb.expect_read(REG_ID, 32'h4D46_0300 | num_passes, 32'hFFFF_FFFF, "reset value");
    check_defaults("reset value");
    u_apb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value");
    u_apb.expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFD, "reset value");
    u_apb.expect_read(REG_BIT_ERRORS, 32'h0, 32'hFFFF_FFFF, "reset value");
    for (int pass = 1; pass <= num_passes; pass++) begin
      for (int which = 0; which < 4; which++) begin
        u_apb.expect_read(pass_register(pass, which), 32'h0, 32'hFFFF_FFFF, "reset value");
      end
    end
    report_group("reset values", errors_at_start, "every register");

    // READ AND WRITE MASKS
    errors_at_start = total_errors();
    u_apb.write(REG_CONFIG, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_CONFIG, CONFIG_MASK & ~32'hC | (32'(num_passes) << 2), 32'hFFFF_FFFF, "mask");
    u_apb.write(REG_CONFIG, 32'h0);
    u_apb.expect_read(REG_CONFIG, 32'h4, 32'hFFFF_FFFF, "passes 0 reads 1");
    u_apb.write(REG_HYPOTHESIS, 32'hFFFF_FFFE);
    u_apb.expect_read(REG_HYPOTHESIS, HYPOTHESIS_MASK & ~32'h1, 32'hFFFF_FFFF, "mask");
    u_apb.write(REG_HYPOTHESIS, 32'h0000_5231);
    u_apb.expect_read(REG_HYPOTHESIS, 32'h0000_5231, 32'hFFFF_FFFF, "mask");
    u_apb.write(REG_THRESHOLDS, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_THRESHOLDS, 32'h0000_FFFF, 32'hFFFF_FFFF, "mask");
    u_apb.write(REG_THRESHOLDS, 32'h0);
    u_apb.expect_read(REG_THRESHOLDS, 32'h0000_0011, 32'hFFFF_FFFF, "counts 0 read 1");
    u_apb.write(REG_NODE_THRESHOLD, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_NODE_THRESHOLD, 32'h0000_FFFF, 32'hFFFF_FFFF, "mask");
    u_apb.write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "mask");
    u_apb.write(REG_IRQ_ENABLE, 32'h0);
    u_apb.expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "mask");
    report_group("read and write masks", errors_at_start, "CONFIG, HYPOTHESIS, THRESHOLDS, NODE_THRESHOLD, IRQ_ENABLE");

    // FIXED FIELDS OUT OF RANGE
    // Rate codes 6 and 7 act as 0, and so does a phase of the period or more. HYPOTHESIS reads back
    // as written while the core runs the legal hypothesis.
    errors_at_start = total_errors();
    u_apb.write(REG_HYPOTHESIS, make_hypothesis(1'b1, 7, 3, 5));
    u_apb.expect_read(REG_HYPOTHESIS, make_hypothesis(1'b1, 7, 3, 5), 32'hFFFF_FFFF, "rate 7");
    check_core_runs(make_hypothesis(1'b1, 0, 0, 5), "rate 7 and phase 3");
    u_apb.write(REG_HYPOTHESIS, make_hypothesis(1'b1, 2, 5, 1));
    check_core_runs(make_hypothesis(1'b1, 2, 0, 1), "rate 3/4 and phase 5");
    u_apb.write(REG_HYPOTHESIS, make_hypothesis(1'b1, 4, 7, 4));
    check_core_runs(make_hypothesis(1'b1, 4, 7, 4), "rate 7/8 and phase 7");
    report_group("fixed fields out of range", errors_at_start, "rate 7 and phases beyond the period act as 0");

    // BYTE STROBES
    errors_at_start = total_errors();
    previous = 32'h0000_0011;
    for (int trial = 0; trial < 16; trial++) begin
      logic [3:0] strobes;
      written = $urandom;
      strobes = 4'($urandom);
      u_apb.transfer(1'b1, REG_THRESHOLDS, written, strobes, value, slverr);
      for (int lane = 0; lane < 4; lane++) begin
        if (strobes[lane]) begin
          previous[8 * lane +: 8] = written[8 * lane +: 8];
        end
      end
      previous = previous & 32'hFFFF;
      expected = previous;
      if (expected[3:0] == 0) expected[3:0] = 4'd1;
      if (expected[7:4] == 0) expected[7:4] = 4'd1;
      u_apb.expect_read(REG_THRESHOLDS, expected, 32'hFFFF_FFFF, $sformatf("strobes %04b", strobes));
      previous = expected;
    end
    previous = 32'h0000_0004;
    for (int trial = 0; trial < 16; trial++) begin
      logic [3:0] strobes;
      written = $urandom;
      strobes = 4'($urandom);
      u_apb.transfer(1'b1, REG_CONFIG, written, strobes, value, slverr);
      u_apb.read(REG_STATUS, value);
      if (!value[1] || value[0] || value[18:4] != 0) begin
        fail($sformatf("STATUS %08h right after a CONFIG write with strobes %04b", value, strobes));
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (strobes[lane]) begin
          previous[8 * lane +: 8] = written[8 * lane +: 8];
        end
      end
      previous = previous & CONFIG_MASK;
      if (previous[3:2] == 0) previous[3:2] = 2'd1;
      if (previous[3:2] > num_passes) previous[3:2] = 2'(num_passes);
      u_apb.expect_read(REG_CONFIG, previous, 32'hFFFF_FFFF, $sformatf("CONFIG strobes %04b", strobes));
    end
    report_group("byte strobes", errors_at_start, "THRESHOLDS and CONFIG, 16 writes each");

    // READ-ONLY AND UNMAPPED ADDRESSES
    errors_at_start = total_errors();
    u_apb.write(REG_CONFIG, config_reset());
    u_apb.write(REG_HYPOTHESIS, 32'h0);
    u_apb.write(REG_THRESHOLDS, THRESHOLDS_RESET);
    u_apb.write(REG_NODE_THRESHOLD, NODE_RESET);
    begin
      logic [11:0] read_only [5];
      read_only = '{REG_ID, REG_STATUS, REG_BIT_ERRORS, pass_register(1, 0), pass_register(num_passes, 3)};
      foreach (read_only[index]) begin
        u_apb.read(read_only[index], previous);
        u_apb.transfer(1'b1, read_only[index], $urandom, 4'hF, value, slverr);
        if (!slverr) begin
          fail($sformatf("write to read-only %03h without apb_slverr", read_only[index]));
        end
        if (read_only[index] == REG_ID) begin
          u_apb.expect_read(REG_ID, previous, 32'hFFFF_FFFF, "ID after a write");
        end
      end
    end
    for (logic [11:0] addr = 12'h028; addr < 12'h040; addr += 4) unmapped.push_back(addr);
    for (int addr = 16'h040 + 16 * num_passes; addr < 16'h100; addr += 4) unmapped.push_back(12'(addr));
    for (int trial = 0; trial < 8; trial++) unmapped.push_back(12'h100 + 12'($urandom_range(12'hEFF)) & 12'hFFC);
    foreach (unmapped[index]) begin
      u_apb.transfer(1'b0, unmapped[index], '0, 4'h0, value, slverr);
      if (!slverr || value != 0) begin
        fail($sformatf("read of unmapped %03h gives %08h, apb_slverr %0b", unmapped[index], value, slverr));
      end
      u_apb.transfer(1'b1, unmapped[index], $urandom, 4'hF, value, slverr);
      if (!slverr) begin
        fail($sformatf("write to unmapped %03h without apb_slverr", unmapped[index]));
      end
    end
    check_defaults("after writes to read-only and unmapped addresses");
    u_apb.expect_read(REG_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF, "COUNTER_CLEAR read");
    report_group("read-only and unmapped", errors_at_start, $sformatf("%0d unmapped addresses", unmapped.size()));

    // INTERRUPT ON A LOCK CHANGE
    errors_at_start = total_errors();
    if (!$value$plusargs("case=%s", name)) begin
      name = "workload";
    end
    load_case(name);
    u_apb.write(REG_IRQ_STATUS, 32'h3);
    u_apb.write(REG_IRQ_ENABLE, 32'h1);
    poll_enable = 1'b1;
    apply_case_writes(1);
    u_board.compare_model = (cfg[CFG_PASSES] == 1);
    u_source.start(0);
    wait_lock(steps_of(cfg[CFG_SYMBOLS]), name);
    wait_irq(1'b1, 400, "lock change");
    u_apb.expect_read(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "lock change");
    u_apb.transfer(1'b1, REG_IRQ_STATUS, 32'h1, 4'h0, value, slverr);
    u_apb.write(REG_IRQ_STATUS, 32'h0);
    u_apb.expect_read(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "write without strobe or without a one");
    u_apb.write(REG_IRQ_ENABLE, 32'h2);
    wait_irq(1'b0, 4, "enable cleared");
    u_apb.expect_read(REG_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "cause held with its enable cleared");
    u_apb.write(REG_IRQ_ENABLE, 32'h3);
    wait_irq(1'b1, 4, "enable set again");
    u_apb.write(REG_IRQ_STATUS, 32'h1);
    wait_irq(1'b0, 4, "write of one");
    u_apb.expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "write of one");
    report_group("interrupt on lock change", errors_at_start, "set, held, masked, cleared by a one");

    // COUNTERS
    errors_at_start = total_errors();
    wait_packets(3, 2 * DELAY_STEPS + 40_000, name);
    u_apb.read(pass_register(1, 0), previous);
    if (previous == 0) begin
      fail("PASS1_CODEWORDS reads 0 after three packets");
    end
    clear_counters();
    repeat (20) @(negedge pclk);
    u_apb.read(pass_register(1, 0), value);
    if (value >= previous || value > 1) begin
      fail($sformatf("PASS1_CODEWORDS reads %0d after COUNTER_CLEAR, %0d before it", value, previous));
    end
    wait_packets(u_board.good_packets + u_board.error_packets + 2, 10_000, name);
    u_apb.read(pass_register(1, 0), later);
    if (later <= value) begin
      fail($sformatf("PASS1_CODEWORDS stays at %0d after the clear", later));
    end
    report_group("counters", errors_at_start, $sformatf("%0d codewords before the clear, %0d after it, %0d later", previous, value, later));

    // INTERRUPT ON AN UNCORRECTABLE CODEWORD
    // The soft values of about 300 channel bytes are negated. Each codeword collects 17 bytes a branch
    // over 204 channel bytes, so those that meet the burst carry far more than 8 byte errors. The burst
    // starts late enough after the lock that every codeword it meets is decoded and counted.
    errors_at_start = total_errors();
    start_byte = u_board.channel_bytes(lock_taken) + 2800;
    if (start_byte < u_board.channel_bytes(stream_index) + 100) begin
      start_byte = u_board.channel_bytes(stream_index) + 100;
    end
    burst_first = symbol_of(start_byte);
    u_source.invert_first = burst_first;
    u_source.invert_last = symbol_of(start_byte + 300);
    if (symbol_of(start_byte + 300 + 2700 + 8 * 204) > cfg[CFG_SYMBOLS]) begin
      fail($sformatf("%s is too short for the burst", name));
    end
    while (stream_index < u_source.invert_last + 400) begin
      @(negedge clk);
    end
    for (int attempt = 0; attempt < 200; attempt++) begin
      u_apb.read(REG_IRQ_STATUS, value);
      if (value[1]) begin
        break;
      end
      repeat (8) @(negedge pclk);
    end
    if (value !== 32'h2 || irq !== 1'b1) begin
      fail($sformatf("after the burst IRQ_STATUS reads %08h and irq is %0b", value, irq));
    end
    wait_errors(2 * DELAY_STEPS);
    u_apb.read(pass_register(1, 2), value);
    if (value != u_board.error_packets || value == 0) begin
      fail($sformatf("PASS1_UNCORRECTABLE reads %0d for %0d packets with ts_error", value, u_board.error_packets));
    end
    report_group("interrupt on an uncorrectable codeword", errors_at_start,
                 $sformatf("%0d uncorrectable codewords, %0d packets with ts_error, the rest exact", value,
                           u_board.error_packets));

    // LOSS OF LOCK
    // From just after a superframe start every sync byte reads complemented, so each superframe is bad
    // from the first one on. With LOSS_COUNT 2 the lock must hold through the first and go at the end
    // of the second.
    errors_at_start = total_errors();
    u_apb.write(REG_THRESHOLDS, make_thresholds(1, 2, 64));
    u_apb.write(REG_IRQ_STATUS, 32'h3);
    u_apb.write(REG_IRQ_ENABLE, 32'h1);
    start_byte = (u_board.channel_bytes(stream_index) / 1632 + 1) * 1632 + 8;
    u_source.wrap = 1'b1;
    while (stream_index < symbol_of(start_byte)) begin
      @(negedge clk);
    end
    u_source.invert_all = 1'b1;
    taken_at_start = u_source.taken;
    while (locked_seen && u_source.taken - taken_at_start < 40_000) begin
      @(negedge clk);
    end
    value = steps_of(u_source.taken - taken_at_start);
    if (locked_seen || value < 13_056 + 2000 || value > 2 * 13_056 + 2000) begin
      fail($sformatf("lock %s %0d steps into the bad superframes, where the second ends after %0d",
                     locked_seen ? "still held" : "lost", value, 2 * 13_056));
    end
    wait_irq(1'b1, 400, "loss of lock");
    report_group("loss of lock", errors_at_start, $sformatf("lost %0d steps into the bad superframes", value));
  endtask

  function automatic int symbol_of(input longint bytes);
    return int'(bytes * 8 * rate_period / (2 * rate_bits)) + cfg[CFG_OFFSET];
  endfunction

  task automatic wait_irq(input bit level, input int limit, input string what);
    int count;
    count = 0;
    while (irq !== level && count < limit) begin
      @(negedge pclk);
      count++;
    end
    if (irq !== level) begin
      fail($sformatf("%s: irq not %0b within %0d cycles", what, level, limit));
    end
  endtask

  // Waits for the packets with ts_error and then for six clean packets after the last of them.
  task automatic wait_errors(input longint limit);
    longint start;
    int clean_after;
    int errors_seen;
    int packets_seen;
    start = cycle;
    while (u_board.error_packets == 0 && cycle - start < limit) begin
      @(negedge clk);
    end
    if (u_board.error_packets == 0) begin
      fail("no packet with ts_error after the burst");
      return;
    end
    clean_after = 0;
    errors_seen = u_board.error_packets;
    packets_seen = u_board.good_packets;
    while (clean_after < 6 && cycle - start < 2 * limit) begin
      @(negedge clk);
      if (u_board.error_packets != errors_seen) begin
        errors_seen = u_board.error_packets;
        clean_after = 0;
      end else if (u_board.good_packets != packets_seen) begin
        clean_after++;
      end
      packets_seen = u_board.good_packets;
    end
  endtask

  // WATCHDOG
  longint watchdog_cycles;

  initial begin
    @(posedge monitors_on);
    while (cycle < watchdog_cycles) begin
      @(negedge clk);
    end
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    finish_run();
  end

  task automatic finish_run();
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", total_errors(), test_name);
    end
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] value;
    errors = 0;
    cycle = 0;
    counter_epoch = 0;
    counter_epoch_time = 0;
    monitors_on = 1'b0;
    stale_lock = 1'b0;
    locked_seen = 1'b0;
    lock_losses = 0;
    lock_taken = 0;
    lock_status = 0;
    num_passes = 3;
    rate_bits = 1;
    rate_period = 2;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 3_000_000;
    end

    // POWER-ON RESET
    repeat (2) @(negedge clk);
    monitors_on = 1'b1;
    repeat (10) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);
    u_apb.read(REG_ID, value);
    if (value[31:4] != 28'h4D4_6030 || value[3:0] < 1) begin
      fail($sformatf("ID reads %08h", value));
    end
    num_passes = (value[3:0] >= 1 && value[3:0] <= 3) ? value[3:0] : 3;
    config_written = config_reset();
    hypothesis_written = 32'h0;
    thresholds_written = THRESHOLDS_RESET;
    wait_acknowledged("power-on");

    case (test_name)
      "workload": test_workload();
      "acquisition": test_acquisition();
      "multipass": test_multipass();
      "group_sync": test_group_sync();
      "config_change": test_config_change();
      "resets": test_resets();
      "reset_sweep": begin
        test_reset_sweep();
        if ($test$plusargs("crossing")) begin
          test_reset_crossing();
        end
      end
      "reset_crossing": test_reset_crossing();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    poll_stop();
    finish_run();
  end

endmodule
