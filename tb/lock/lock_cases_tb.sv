module lock_cases_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // CASE FILE WORDS
  localparam int CFG_STD           = 0;
  localparam int CFG_RATE          = 1;
  localparam int CFG_PHASE         = 2;
  localparam int CFG_MAPPING       = 3;
  localparam int CFG_SYMBOLS       = 5;
  localparam int CFG_PACKETS       = 6;
  localparam int CFG_ERROR_PACKETS = 10;
  localparam int CFG_OFFSET        = 13;
  localparam int CFG_FIRST_PACKET  = 14;
  localparam int CFG_PASSES        = 16;
  localparam int CFG_WORDS         = 17;
  localparam logic [31:0] NOT_RUN  = 32'hFFFF_FFFF;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_HYPOTHESIS = 12'h008;
  localparam logic [11:0] REG_THRESHOLDS = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h01C;
  localparam logic [11:0] REG_PASS_BASE  = 12'h040;

  localparam real PCLK_PERIOD   = 20.0;
  localparam int  POLL_INTERVAL = 32;      // pclk cycles between STATUS polls
  localparam int  DRAIN_CLOCKS  = 4000;
  localparam int  MAX_ATTEMPTS  = 64;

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
  bit          monitors_on;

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

  tb_ts_scoreboard u_board (
    .clk          (clk),
    .ts_data      (ts_data),
    .ts_valid     (ts_valid),
    .ts_start     (ts_start),
    .ts_error     (ts_error),
    .enable       (monitors_on),
    .stream_index (stream_index)
  );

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

  // RESULT
  string  case_name;
  string  failure;
  int     faults;
  longint cycle;
  longint watchdog_cycles;

  function automatic void fail(input string reason);
    if (faults == 0) begin
      failure = reason;
    end
    faults++;
    $display("ERROR %0.1f ns: %s", $realtime, reason);
  endfunction

  task automatic finish_run();
    if (faults == 0 && u_apb.errors != 0) begin
      fail($sformatf("%0d APB transfers failed", u_apb.errors));
    end
    if (faults == 0 && u_source.errors != 0) begin
      fail("the symbol source could not load the stream");
    end
    if (faults == 0 && u_board.errors != 0) begin
      fail($sformatf("%0d faults in the transport stream, see the scoreboard lines above", u_board.errors));
    end
    // Some simulators go on after $finish within the time step. Sign-off reads the last line.
    if (faults == 0) begin
      $display("LOCKCASE PASS %s", case_name);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("LOCKCASE FAIL %s: %s", case_name, failure);
      $display("BENCH FAIL");
      $fatal(1);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("still running after %0d clocks", watchdog_cycles));
      finish_run();
    end
  end

  // CASE FILES
  string       case_dir;
  string       base;
  logic [31:0] cfg [0:CFG_WORDS-1];
  logic [31:0] case_writes [0:31];
  int          model_counts [1:3][0:1];   // codewords and uncorrectable of the model's final lock

  // The model's attempts, the last of which holds the lock to the stream end
  int          model_attempts;
  logic [8:0]  model_hypothesis [MAX_ATTEMPTS];
  string       model_outcome [MAX_ATTEMPTS];
  longint      model_steps [MAX_ATTEMPTS];
  int          model_superframe;

  function automatic string hypothesis_text(input logic [8:0] hypothesis);
    return $sformatf("rate %0d phase %0d mapping %0d", hypothesis[8:6], hypothesis[5:3], hypothesis[2:0]);
  endfunction

  function automatic bit known_outcome(input string outcome);
    return outcome == "locked" || outcome == "lost" || outcome == "rejected" || outcome == "dwell"
           || outcome == "inverted" || outcome == "end";
  endfunction

  task automatic read_cfg();
    int handle;
    int code;
    int pass;
    int values [0:3];
    string line;
    for (int word = 0; word < CFG_WORDS; word++) begin
      cfg[word] = NOT_RUN;
    end
    for (int pass_index = 1; pass_index <= 3; pass_index++) begin
      model_counts[pass_index][0] = -1;
      model_counts[pass_index][1] = -1;
    end
    handle = $fopen({base, ".cfg"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s is missing from %s", case_name, case_dir));
      finish_run();
    end
    while (!$feof(handle)) begin
      code = $fgets(line, handle);
      if (code > 0 && $sscanf(line, "// pass %d: %d codewords counted, %d corrected, %d uncorrectable, %d bytes",
                              pass, values[0], values[1], values[2], values[3]) == 5 && pass >= 1 && pass <= 3) begin
        model_counts[pass][0] = values[0];
        model_counts[pass][1] = values[2];
      end
    end
    $fclose(handle);
    $readmemh({base, ".cfg"}, cfg);
    if (cfg[CFG_PASSES] == NOT_RUN || cfg[CFG_SYMBOLS] == NOT_RUN) begin
      fail($sformatf("%s.cfg holds fewer than %0d words", base, CFG_WORDS));
      finish_run();
    end
  endtask

  task automatic read_writes();
    int handle;
    for (int word = 0; word < 32; word++) begin
      case_writes[word] = NOT_RUN;
    end
    handle = $fopen({base, ".reg"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s has no register file", case_name));
      finish_run();
    end
    $fclose(handle);
    $readmemh({base, ".reg"}, case_writes);
  endtask

  task automatic read_attempts();
    int handle;
    int code;
    int number;
    int rate;
    int phase;
    int mapping;
    longint steps;
    string outcome;
    string line;
    model_attempts = 0;
    model_superframe = -1;
    handle = $fopen({base, ".att"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s has no attempt list", case_name));
      finish_run();
    end
    while (!$feof(handle)) begin
      code = $fgets(line, handle);
      if (code <= 0 || line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(line, "superframe %d", number) == 1) begin
        model_superframe = number;
      end else if ($sscanf(line, "%d %d %d %d %s %d", number, rate, phase, mapping, outcome, steps) == 6
                   && number == model_attempts && model_attempts < MAX_ATTEMPTS && known_outcome(outcome)) begin
        model_hypothesis[model_attempts] = {3'(rate), 3'(phase), 3'(mapping)};
        model_outcome[model_attempts] = outcome;
        model_steps[model_attempts] = steps;
        model_attempts++;
      end else begin
        fail($sformatf("%s.att: line '%s' is not an attempt in order", base, line));
      end
    end
    $fclose(handle);
    if (model_attempts == 0 || model_outcome[model_attempts - 1] != "locked" || model_superframe < 0) begin
      fail($sformatf("%s.att does not end on a lock with its superframe phase", base));
    end else if (model_hypothesis[model_attempts - 1] != {cfg[CFG_RATE][2:0], cfg[CFG_PHASE][2:0], cfg[CFG_MAPPING][2:0]}) begin
      fail($sformatf("%s.att ends on %s, the case file on %s", base, hypothesis_text(model_hypothesis[model_attempts - 1]),
                     hypothesis_text({cfg[CFG_RATE][2:0], cfg[CFG_PHASE][2:0], cfg[CFG_MAPPING][2:0]})));
    end
    for (int index = 0; index < model_attempts; index++) begin
      $display("MODEL attempt %0d: %s, %s after %0d steps", index, hypothesis_text(model_hypothesis[index]),
               model_outcome[index], model_steps[index]);
    end
    $display("MODEL final lock at superframe phase %0d", model_superframe);
  endtask

  task automatic load_case();
    base = {case_dir, "/", case_name};
    read_cfg();
    read_writes();
    read_attempts();
    u_source.load({base, ".sym"}, cfg[CFG_SYMBOLS]);
    u_board.load(base, cfg[CFG_PACKETS], cfg[CFG_STD][0], cfg[CFG_RATE], cfg[CFG_OFFSET], cfg[CFG_FIRST_PACKET]);
    u_board.clear_results();
    u_board.compare_model = 1'b1;
    $display("CASE %s: %s, %0d symbols, %0d packets in the stream, model passes %0d, build passes %0d, %0d attempt(s)",
             case_name, cfg[CFG_STD][0] ? "DSS" : "DVB-S", cfg[CFG_SYMBOLS], cfg[CFG_PACKETS], cfg[CFG_PASSES], num_passes,
             model_attempts);
  endtask

  // RESTART TRACE
  // A request or a lock comes a clock after the strobe of the step that raised it. A strobe seen
  // with the request is put back by the rewind, and one seen with the lock belongs to the locked
  // stream, so neither is counted.
  `define SYNC dut.u_sync

  int         trace_attempts;               // attempts ended by a request
  logic [8:0] trace_hypothesis [MAX_ATTEMPTS];
  string      trace_outcome [MAX_ATTEMPTS];
  longint     trace_steps [MAX_ATTEMPTS];
  longint     trace_lock_steps [MAX_ATTEMPTS];   // -1 without a lock
  int         trace_lock_phase [MAX_ATTEMPTS];
  longint     trace_count;
  bit         trace_counting;
  bit         trace_was_locked;

  function automatic logic [8:0] core_hypothesis();
    return {`SYNC.hyp_rate, `SYNC.hyp_phase, `SYNC.hyp_mapping};
  endfunction

  initial begin
    trace_attempts = 0;
    trace_count = 0;
    trace_counting = 1'b0;
    trace_was_locked = 1'b0;
    for (int index = 0; index < MAX_ATTEMPTS; index++) begin
      trace_lock_steps[index] = -1;
    end
  end

  always @(posedge clk) begin
    if (`SYNC.locked && !trace_was_locked) begin
      trace_lock_steps[trace_attempts] = trace_count;
      trace_lock_phase[trace_attempts] = `SYNC.superframe_phase;
      $display("TRACE attempt %0d: %s, locked after %0d steps, superframe phase %0d", trace_attempts,
               hypothesis_text(core_hypothesis()), trace_count, `SYNC.superframe_phase);
    end
    trace_was_locked = `SYNC.locked;

    if (`SYNC.config_start || `SYNC.pipe_restart) begin
      if (`SYNC.config_start) begin
        trace_attempts = 0;
      end
      trace_lock_steps[trace_attempts] = -1;
      trace_count = 0;
      trace_counting = 1'b1;
    end else if (trace_counting && `SYNC.hypothesis_request) begin
      trace_hypothesis[trace_attempts] = core_hypothesis();
      trace_outcome[trace_attempts] = `SYNC.node_reject ? "rejected" : `SYNC.dwell_request ? "dwell" :
                                      `SYNC.polarity_request ? "inverted" : "lost";
      trace_steps[trace_attempts] = trace_count;
      $display("TRACE attempt %0d: %s, %s after %0d steps", trace_attempts, hypothesis_text(core_hypothesis()),
               trace_outcome[trace_attempts], trace_count);
      if (trace_attempts < MAX_ATTEMPTS - 1) begin
        trace_attempts++;
      end
      trace_counting = 1'b0;
    end else if (trace_counting && `SYNC.step) begin
      trace_count++;
    end
  end

  // Every attempt that the core ended against the model's list, then the one still running
  task automatic check_trace();
    int last;
    last = model_attempts - 1;
    for (int index = 0; index < trace_attempts; index++) begin
      if (index >= last) begin
        fail($sformatf("attempt %0d: %s ended as %s after %0d steps, where the model locks after %0d steps and keeps the lock",
                       index, hypothesis_text(trace_hypothesis[index]), trace_outcome[index], trace_steps[index],
                       model_steps[last]));
        return;
      end
      if (trace_hypothesis[index] != model_hypothesis[index] || trace_outcome[index] != model_outcome[index]
          || trace_steps[index] != model_steps[index]) begin
        fail($sformatf("attempt %0d: %s, %s after %0d steps, the model's is %s, %s after %0d steps", index,
                       hypothesis_text(trace_hypothesis[index]), trace_outcome[index], trace_steps[index],
                       hypothesis_text(model_hypothesis[index]), model_outcome[index], model_steps[index]));
        return;
      end
    end
    if (trace_attempts < last) begin
      if (trace_lock_steps[trace_attempts] >= 0 && `SYNC.locked) begin
        fail($sformatf("attempt %0d: %s locked after %0d steps at superframe phase %0d and kept the lock to the end, where the model's is %s after %0d steps",
                       trace_attempts, hypothesis_text(core_hypothesis()), trace_lock_steps[trace_attempts],
                       trace_lock_phase[trace_attempts], model_outcome[trace_attempts], model_steps[trace_attempts]));
      end else begin
        fail($sformatf("attempt %0d: %s still running at the end without a lock, where the model's is %s after %0d steps",
                       trace_attempts, hypothesis_text(core_hypothesis()), model_outcome[trace_attempts],
                       model_steps[trace_attempts]));
      end
      return;
    end
    if (core_hypothesis() != model_hypothesis[last]) begin
      fail($sformatf("final attempt %0d runs %s, the model's %s", last, hypothesis_text(core_hypothesis()),
                     hypothesis_text(model_hypothesis[last])));
    end else if (trace_lock_steps[last] < 0) begin
      fail($sformatf("final attempt %0d: no lock, the model locks after %0d steps", last, model_steps[last]));
    end else if (!`SYNC.locked) begin
      fail($sformatf("final attempt %0d: the lock after %0d steps did not hold to the end", last, trace_lock_steps[last]));
    end else if (trace_lock_steps[last] != model_steps[last] || trace_lock_phase[last] != model_superframe) begin
      fail($sformatf("final attempt %0d: locked after %0d steps at superframe phase %0d, the model after %0d steps at phase %0d",
                     last, trace_lock_steps[last], trace_lock_phase[last], model_steps[last], model_superframe));
    end
  endtask

  // STATUS POLLING
  // The scoreboard restarts its results at every lock that STATUS shows, so at the end they cover
  // the final lock alone. What left before it is kept for a note.
  bit          poll_enable;
  bit          poll_busy;
  bit          locked_seen;
  int          locks_seen;
  int          losses_seen;
  int          early_packets;
  int          early_error_packets;

  initial begin
    poll_enable = 1'b0;
    poll_busy = 1'b0;
    forever begin
      repeat (POLL_INTERVAL) @(negedge pclk);
      if (poll_enable && presetn === 1'b1) begin
        logic [31:0] value;
        poll_busy = 1'b1;
        u_apb.read(REG_STATUS, value);
        take_status(value);
        poll_busy = 1'b0;
      end
    end
  end

  task automatic take_status(input logic [31:0] value);
    if (value[0] && !locked_seen) begin
      locked_seen = 1'b1;
      locks_seen++;
      u_board.note_lock(1'b1);
      u_board.cut_in_flight();
      early_packets += u_board.good_packets + u_board.error_packets;
      early_error_packets += u_board.error_packets;
      u_board.clear_results();
    end else if (!value[0] && locked_seen) begin
      locked_seen = 1'b0;
      losses_seen++;
      u_board.note_lock(1'b0);
    end
  endtask

  task automatic poll_stop();
    poll_enable = 1'b0;
    while (poll_busy) begin
      @(negedge pclk);
    end
  endtask

  // REGISTERS
  logic [31:0] config_written;
  int          num_passes;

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

  function automatic logic [11:0] pass_register(input int pass, input int which);
    return REG_PASS_BASE + 12'(16 * (pass - 1) + 4 * which);
  endfunction

  task automatic wait_acknowledged(input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 400; attempt++) begin
      u_apb.read(REG_STATUS, value);
      if (value[1] === 1'b0) begin
        return;
      end
      repeat (2) @(negedge pclk);
    end
    fail($sformatf("%s: STATUS stays pending", what));
  endtask

  task automatic apply_case_writes();
    for (int entry = 0; entry < 16 && case_writes[2 * entry] != NOT_RUN; entry++) begin
      logic [11:0] addr;
      addr = case_writes[2 * entry][11:0];
      if (addr == REG_CONFIG || addr == REG_HYPOTHESIS) begin
        u_board.restart_requested();
      end
      if (addr == REG_CONFIG) begin
        config_written = case_writes[2 * entry + 1];
      end
      u_apb.write(addr, case_writes[2 * entry + 1]);
    end
    wait_acknowledged("case registers");
    u_board.begin_epoch(config_written[1], active_passes(config_written));
  endtask

  // CHECKS AT THE END
  task automatic check_status();
    logic [31:0] value;
    logic [8:0]  want;
    want = model_hypothesis[model_attempts - 1];
    u_apb.read(REG_STATUS, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS %08h at the end is not locked", value));
    end else if (value[6:4] != want[8:6] || value[10:8] != want[5:3] || value[14:12] != want[2:0]
                 || value[18:16] != model_superframe) begin
      fail($sformatf("STATUS %08h at the end shows %s superframe phase %0d, the model's final lock %s superframe phase %0d",
                     value, hypothesis_text({value[6:4], value[10:8], value[14:12]}), value[18:16],
                     hypothesis_text(want), model_superframe));
    end
    $display("STATUS at the end %08h", value);
  endtask

  task automatic check_stream();
    int packets_out;
    int model_packets;
    packets_out = (u_board.first_number < 0) ? 0 : u_board.last_number - u_board.first_number + 1;
    model_packets = u_board.model_error_lines;
    if (locks_seen == 0) begin
      fail($sformatf("STATUS never showed a lock and %0d packets left, the model puts out %0d from packet %0d",
                     early_packets + u_board.good_packets + u_board.error_packets, model_packets, cfg[CFG_FIRST_PACKET]));
    end else if (losses_seen >= locks_seen) begin
      fail($sformatf("STATUS showed %0d lock(s) and %0d loss(es), so the last lock did not hold", locks_seen, losses_seen));
    end else if (u_board.first_number < 0) begin
      fail($sformatf("no packet of the stream after the last lock in STATUS (%0d left, all with ts_error), the model puts out %0d from packet %0d",
                     u_board.error_packets, model_packets, cfg[CFG_FIRST_PACKET]));
    end else if (u_board.first_number != cfg[CFG_FIRST_PACKET]) begin
      fail($sformatf("the first packet after the last lock in STATUS is %0d, the model's is %0d", u_board.first_number,
                     cfg[CFG_FIRST_PACKET]));
    end else if (packets_out != model_packets || u_board.good_packets + u_board.error_packets != packets_out) begin
      fail($sformatf("packets %0d to %0d after the last lock in STATUS (%0d whole, %0d with ts_error), the model puts out %0d",
                     u_board.first_number, u_board.last_number, u_board.good_packets + u_board.error_packets,
                     u_board.error_packets, model_packets));
    end else if (u_board.error_packets != cfg[CFG_ERROR_PACKETS]) begin
      fail($sformatf("%0d packets with ts_error after the last lock in STATUS, the model's %0d", u_board.error_packets,
                     cfg[CFG_ERROR_PACKETS]));
    end else if (u_board.cut_packets != 0) begin
      fail($sformatf("%0d packets cut after the last lock in STATUS", u_board.cut_packets));
    end
    $display("STREAM after the last lock in STATUS: %0d packets, %0d with ts_error, first %0d, last %0d, %0d cut (model %0d packets from %0d, %0d with ts_error)",
             u_board.good_packets + u_board.error_packets, u_board.error_packets, u_board.first_number,
             u_board.last_number, u_board.cut_packets, model_packets, cfg[CFG_FIRST_PACKET], cfg[CFG_ERROR_PACKETS]);
    $display("NOTE not compared: %0d packets left before the last lock in STATUS, %0d of them with ts_error, over %0d lock(s) and %0d loss(es) seen there",
             early_packets, early_error_packets, locks_seen, losses_seen);
  endtask

  // The counters also take the codewords decoded under a lock that was later lost, and the model
  // counts those of its final lock alone.
  task automatic note_counters();
    logic [31:0] codewords;
    logic [31:0] uncorrectable;
    for (int pass = 1; pass <= active_passes(config_written); pass++) begin
      u_apb.read(pass_register(pass, 0), codewords);
      u_apb.read(pass_register(pass, 2), uncorrectable);
      $display("NOTE not compared: pass %0d counts %0d codewords, %0d uncorrectable, over every lock of the run; the model %0d and %0d under its final lock",
               pass, codewords, uncorrectable, model_counts[pass][0], model_counts[pass][1]);
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] value;
    longint start;
    faults = 0;
    cycle = 0;
    monitors_on = 1'b0;
    locked_seen = 1'b0;
    locks_seen = 0;
    losses_seen = 0;
    early_packets = 0;
    early_error_packets = 0;
    num_passes = 3;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    watchdog_cycles = -1;
    if (!$value$plusargs("cases=%s", case_name)) begin
      case_name = "none";
      fail("no case given with +cases=NAME");
      finish_run();
    end
    if (!$value$plusargs("case_dir=%s", case_dir)) begin
      case_dir = "tests/cases";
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
    num_passes = (value[3:0] >= 1 && value[3:0] <= 3) ? value[3:0] : 3;
    wait_acknowledged("power-on");

    // CASE
    load_case();
    if (faults != 0) begin
      finish_run();
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = cycle + 2 * longint'(cfg[CFG_SYMBOLS]) + 200_000;
    end
    apply_case_writes();
    if (active_passes(config_written) != cfg[CFG_PASSES]) begin
      fail($sformatf("the case decodes with %0d passes, the build takes %0d", cfg[CFG_PASSES], num_passes));
      finish_run();
    end
    poll_enable = 1'b1;
    u_source.start(0);

    // STREAM AND DRAIN
    start = cycle;
    while (!u_source.finished()) begin
      @(negedge clk);
    end
    repeat (DRAIN_CLOCKS) @(negedge clk);
    repeat (4 * POLL_INTERVAL) @(negedge pclk);
    poll_stop();
    $display("stream of %0d symbols taken in %0d clocks", u_source.taken, cycle - start);

    check_trace();
    check_status();
    check_stream();
    note_counters();
    finish_run();
  end

endmodule
