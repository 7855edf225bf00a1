module lock_status_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_HYPOTHESIS = 12'h008;
  localparam logic [11:0] REG_THRESHOLDS = 12'h00C;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h018;
  localparam logic [11:0] REG_STATUS     = 12'h01C;
  localparam logic [31:0] CONFIG_RESET   = 32'h001D_3F0E;
  localparam logic [31:0] NOT_RUN        = 32'hFFFF_FFFF;

  localparam real CLK_PERIOD  = 7.692;
  localparam real PCLK_PERIOD = 20.0;

  localparam int SETTLE_CLOCKS  = 1000;
  localparam int MEASURE_CLOCKS = 10000;
  // The buffer fill may differ between the two ends of a window by a few symbols
  localparam int SYMBOL_SLACK   = 4;
  // Steps that a restart request can find already taken, which go back to the buffer
  localparam int REWOUND_STEPS  = 4;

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

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // RESULT
  string test_name;
  string stimulus;
  string failure;
  int    faults;
  longint cycle;
  longint watchdog_cycles;

  function automatic void fail(input string reason);
    if (faults == 0) begin
      failure = reason;
    end
    faults++;
    $display("ERROR %0.1f ns: %s", $realtime, reason);
  endfunction

  task automatic finish_test();
    if (faults == 0 && u_apb.errors != 0) begin
      fail($sformatf("%0d APB transfers failed", u_apb.errors));
    end
    if (faults == 0 && u_source.errors != 0) begin
      fail("the symbol source could not load its stream");
    end
    // Sign-off reads the last line
    if (faults == 0) begin
      $display("LOCKTEST PASS %s", test_name);
      $display("BENCH PASS");
    end else begin
      $display("LOCKTEST FAIL %s: %s", test_name, failure);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("still running after %0d clocks", watchdog_cycles));
      finish_test();
    end
  end

  // STIMULUS FILES
  logic [31:0] words  [0:63];
  logic [31:0] writes [0:31];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"no stimulus file ", path});
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_words(input string name);
    for (int index = 0; index < 64; index++) begin
      words[index] = NOT_RUN;
    end
    if (!file_exists({stimulus, "/", name})) begin
      return 1'b0;
    end
    $readmemh({stimulus, "/", name}, words);
    return 1'b1;
  endfunction

  function automatic bit load_writes(input string name);
    for (int index = 0; index < 32; index++) begin
      writes[index] = NOT_RUN;
    end
    if (!file_exists({stimulus, "/", name})) begin
      return 1'b0;
    end
    $readmemh({stimulus, "/", name}, writes);
    return 1'b1;
  endfunction

  // REGISTER ACCESS
  task automatic wait_acknowledged(input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < 400; attempt++) begin
      u_apb.read(REG_STATUS, value);
      if (value[1] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stays pending", what));
  endtask

  // The writes of a register file in order, THRESHOLDS replaced where a value is given
  task automatic apply_writes(input logic [31:0] thresholds);
    for (int entry = 0; entry < 16 && writes[2 * entry] != NOT_RUN; entry++) begin
      if (writes[2 * entry][11:0] == REG_THRESHOLDS && thresholds != NOT_RUN) begin
        u_apb.write(REG_THRESHOLDS, thresholds);
      end else begin
        u_apb.write(writes[2 * entry][11:0], writes[2 * entry + 1]);
      end
    end
    wait_acknowledged("register file");
  endtask

  function automatic string status_text(input logic [31:0] value);
    return $sformatf("%08h (locked %0d, rate %0d, phase %0d, mapping %0d, superframe %0d)", value, value[0],
                     value[6:4], value[10:8], value[14:12], value[18:16]);
  endfunction

  // STATUS POLLING
  // Reads STATUS back to back while polling is set and counts what the checks of the test ask for.
  bit          polling;
  bit          poll_running;
  int          poll_reads;
  int          poll_locked_reads;
  int          poll_stale_reads;   // bit 0 low with a superframe phase
  int          poll_losses;
  logic [31:0] poll_first_stale;
  logic [31:0] poll_first_locked;
  logic [31:0] poll_wanted;
  int          poll_wanted_reads;

  task automatic poll_start(input logic [31:0] wanted);
    poll_reads = 0;
    poll_locked_reads = 0;
    poll_stale_reads = 0;
    poll_losses = 0;
    poll_first_stale = 'x;
    poll_first_locked = 'x;
    poll_wanted = wanted;
    poll_wanted_reads = 0;
    polling = 1'b1;
    fork
      begin
        logic [31:0] value;
        bit          was_locked;
        poll_running = 1'b1;
        was_locked = 1'b0;
        while (polling) begin
          u_apb.read(REG_STATUS, value);
          poll_reads++;
          if (value[0] === 1'b1) begin
            if (poll_locked_reads == 0) begin
              poll_first_locked = value;
            end
            poll_locked_reads++;
          end else if (value[18:16] !== 3'd0) begin
            if (poll_stale_reads == 0) begin
              poll_first_stale = value;
            end
            poll_stale_reads++;
          end
          if (value === poll_wanted) begin
            poll_wanted_reads++;
          end
          if (was_locked && value[0] !== 1'b1) begin
            poll_losses++;
          end
          was_locked = (value[0] === 1'b1);
        end
        poll_running = 1'b0;
      end
    join_none
    #0;
  endtask

  task automatic poll_stop();
    polling = 1'b0;
    while (poll_running) begin
      @(negedge pclk);
    end
  endtask

  // RATE 1/2 AT PHASE 1
  // Every measurement writes its hypothesis, lets the flow settle and counts over 10000 clocks.
  // Values are sampled at the rising edge, where the registered outputs still hold what the edge
  // takes.
  task automatic test_depuncture_gap();
    logic [31:0] config_now;
    logic [31:0] hypothesis;
    int          expected;
    int          ready_clocks;
    int          taken;
    int          steps;
    int          restarts;
    int          rate;
    int          phase;
    string       label;
    if (!load_words("depuncture_gap.cfg")) begin
      return;
    end
    config_now = CONFIG_RESET;
    u_source.constant_symbol = 6'o00;
    u_source.constant = 1'b1;
    u_source.running = 1'b1;

    for (int row = 0; row < 16 && words[3 * row] != NOT_RUN; row++) begin
      hypothesis = words[3 * row + 1];
      expected = words[3 * row + 2];
      rate = hypothesis[6:4];
      phase = hypothesis[10:8];
      label = $sformatf("rate code %0d phase %0d", rate, phase);
      if (words[3 * row] != config_now) begin
        config_now = words[3 * row];
        u_apb.write(REG_CONFIG, config_now);
      end
      u_apb.write(REG_HYPOTHESIS, hypothesis);
      wait_acknowledged(label);
      repeat (SETTLE_CLOCKS) @(posedge clk);

      ready_clocks = 0;
      taken = 0;
      steps = 0;
      restarts = 0;
      repeat (MEASURE_CLOCKS) begin
        @(posedge clk);
        ready_clocks += (sym_ready === 1'b1);
        taken += (sym_ready === 1'b1 && sym_valid === 1'b1);
        steps += (dut.step === 1'b1);
        restarts += (dut.pipe_restart === 1'b1);
      end
      $display("depuncture_gap: %s (CONFIG %08h, HYPOTHESIS %08h): sym_ready on %0d of %0d clocks, %0d symbols (%0d expected), %0d steps",
               label, config_now, hypothesis, ready_clocks, MEASURE_CLOCKS, taken, expected, steps);

      if (restarts != 0) begin
        fail($sformatf("%s: the core restarted during the window, which leaves it unmeasured", label));
      end else if (steps != MEASURE_CLOCKS) begin
        fail($sformatf("%s: %0d steps in %0d clocks with sym_valid high throughout (sym_ready on %0d clocks)",
                       label, steps, MEASURE_CLOCKS, ready_clocks));
      end else if (taken < expected - SYMBOL_SLACK || taken > expected + SYMBOL_SLACK) begin
        fail($sformatf("%s: %0d symbols in %0d steps, expected %0d", label, taken, steps, expected));
      end
      if (rate == 0 && ready_clocks != MEASURE_CLOCKS) begin
        fail($sformatf("%s: sym_ready high on %0d of %0d clocks, where rate 1/2 takes a symbol every clock",
                       label, ready_clocks, MEASURE_CLOCKS));
      end
    end
    u_source.running = 1'b0;
  endtask

  // SUPERFRAME PHASE AT A LOSS OF LOCK
  // The core side is watched on every clock, because STATUS catches the stale phase only when a
  // snapshot falls into the two clocks after a loss.
  bit         core_watch;
  bit         core_was_locked;
  logic [2:0] core_last_phase;
  int         core_locks;
  int         core_losses;
  int         core_wrong_phase;
  int         core_stale_clocks;
  int         core_stale_losses;
  bit         core_loss_marked;
  logic [2:0] core_first_stale;
  logic [2:0] core_wanted_phase;

  always @(posedge clk) begin
    if (core_watch) begin
      if (dut.core_status.locked === 1'b1 && !core_was_locked) begin
        core_locks++;
        if (dut.core_status.superframe_phase !== core_wanted_phase) begin
          core_wrong_phase++;
        end
      end
      if (dut.core_status.locked !== 1'b1 && core_was_locked) begin
        core_losses++;
        core_loss_marked = 1'b0;
        $display("status_phase: loss %0d at %0.1f ns, locked at superframe phase %0d", core_losses, $realtime,
                 core_last_phase);
      end
      if (dut.core_status.locked !== 1'b1 && dut.core_status.superframe_phase !== 3'd0) begin
        if (core_stale_clocks == 0) begin
          core_first_stale = dut.core_status.superframe_phase;
        end
        core_stale_clocks++;
        if (!core_loss_marked) begin
          core_stale_losses++;
          core_loss_marked = 1'b1;
        end
      end
      core_was_locked = (dut.core_status.locked === 1'b1);
      core_last_phase = dut.core_status.superframe_phase;
    end
  end

  task automatic test_status_phase();
    int symbols;
    int losses;
    if (!load_words("status_phase.cfg") || !load_writes("status_phase.reg")) begin
      return;
    end
    symbols = words[0];
    losses = words[1];
    core_wanted_phase = words[2][2:0];
    if (!file_exists({stimulus, "/status_phase.sym"})) begin
      return;
    end
    apply_writes(NOT_RUN);
    u_source.load({stimulus, "/status_phase.sym"}, symbols);

    core_locks = 0;
    core_losses = 0;
    core_wrong_phase = 0;
    core_stale_clocks = 0;
    core_stale_losses = 0;
    core_was_locked = 1'b0;
    core_loss_marked = 1'b1;
    core_watch = 1'b1;
    poll_start({13'd0, core_wanted_phase, 16'h0001});
    u_source.start(0);
    while (!u_source.finished()) begin
      @(posedge clk);
    end
    repeat (2000) @(posedge clk);
    poll_stop();
    core_watch = 1'b0;

    $display("status_phase: core: %0d locks, %0d losses, locked 0 with a superframe phase on %0d clocks after %0d losses",
             core_locks, core_losses, core_stale_clocks, core_stale_losses);
    $display("status_phase: STATUS: %0d reads back to back, %0d locked, %0d of them %08h, %0d losses seen, %0d reads with bit 0 low and bits 18:16 not 0",
             poll_reads, poll_locked_reads, poll_wanted_reads, poll_wanted, poll_losses, poll_stale_reads);
    if (core_stale_clocks != 0) begin
      fail($sformatf("the core reports locked 0 with superframe phase %0d on %0d clocks, after %0d of %0d losses of lock",
                     core_first_stale, core_stale_clocks, core_stale_losses, core_losses));
    end
    if (poll_stale_reads != 0) begin
      fail($sformatf("STATUS reads %s on %0d of %0d reads", status_text(poll_first_stale), poll_stale_reads,
                     poll_reads));
    end
    if (core_losses != losses) begin
      fail($sformatf("%0d losses of lock in the core, where the model has %0d", core_losses, losses));
    end
    if (core_wrong_phase != 0) begin
      fail($sformatf("%0d of %0d locks not at superframe phase %0d as in the model", core_wrong_phase, core_locks,
                     core_wanted_phase));
    end
    if (poll_wanted_reads == 0) begin
      fail($sformatf("STATUS never reads %08h", poll_wanted));
    end
  endtask

  // LOCK ON THE DWELL'S LAST STEP
  // A control run with one more block of dwell must lock exactly on the step where the dwell of the
  // test ends, so that the two runs meet on the same step.
  task automatic control_lock(input int symbols, input int dwell_end, input logic [31:0] thresholds,
                              input logic [2:0] wanted_phase);
    int steps;
    apply_writes(thresholds);
    u_source.load({stimulus, "/dwell_lock.sym"}, symbols);
    u_source.start(0);
    steps = 0;
    while (steps < dwell_end + 2000) begin
      @(posedge clk);
      if (dut.core_status.locked === 1'b1 || dut.pipe_restart === 1'b1) begin
        break;
      end
      steps += (dut.step === 1'b1);
    end
    u_source.running = 1'b0;
    if (dut.core_status.locked !== 1'b1) begin
      fail($sformatf("control (THRESHOLDS %08h): no lock on the first hypothesis within %0d steps", thresholds,
                     steps));
    end else if (steps != dwell_end || dut.core_status.superframe_phase !== wanted_phase) begin
      fail($sformatf("control (THRESHOLDS %08h): lock at superframe phase %0d after %0d steps, where the stimulus puts it at phase %0d after %0d",
                     thresholds, dut.core_status.superframe_phase, steps, wanted_phase, dwell_end));
    end else begin
      $display("dwell_lock: control (THRESHOLDS %08h) locks at superframe phase %0d after %0d steps", thresholds,
               wanted_phase, steps);
    end
    repeat (20) @(posedge clk);
  endtask

  // Each run delays the stream start by one more clock, which moves the lock's clocks against the
  // snapshots of the status crossing. The core check fails on every run, STATUS only where a snapshot
  // falls on the lock.
  int          dwell_lock_clocks;
  int          dwell_lock_runs;
  int          dwell_first_lock_steps;
  int          dwell_locked_reads;
  logic [31:0] dwell_first_locked;
  int          dwell_irq_runs;
  logic [31:0] dwell_irq_value;
  int          dwell_bad_moves;
  int          dwell_move_steps;
  int          dwell_bad_mappings;
  logic [2:0]  dwell_mapping;

  task automatic dwell_run(input int symbols, input int dwell_end, input int delay);
    int          steps;
    int          lock_steps;
    int          lock_clocks;
    int          move_steps;
    logic [2:0]  moved_mapping;
    logic [31:0] value;
    apply_writes(NOT_RUN);
    repeat (100) @(negedge pclk);
    u_apb.write(REG_IRQ_STATUS, 32'h3);
    u_apb.read(REG_IRQ_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("IRQ_STATUS reads %08h before the stream starts", value));
    end
    u_source.load({stimulus, "/dwell_lock.sym"}, symbols);
    poll_start(NOT_RUN);
    repeat (delay) @(posedge clk);
    u_source.start(0);

    steps = 0;
    lock_steps = -1;
    lock_clocks = 0;
    move_steps = -1;
    while (steps < dwell_end + 2000) begin
      @(posedge clk);
      if (dut.pipe_restart === 1'b1) begin
        move_steps = steps;
        break;
      end
      if (dut.core_status.locked === 1'b1) begin
        if (lock_clocks == 0) begin
          lock_steps = steps;
        end
        lock_clocks++;
      end
      steps += (dut.step === 1'b1);
    end
    repeat (4) @(posedge clk);
    moved_mapping = dut.core_status.mapping;
    repeat (200) @(negedge pclk);
    poll_stop();
    u_apb.read(REG_IRQ_STATUS, value);
    u_source.running = 1'b0;
    $display("dwell_lock: start %0d clocks late: the first hypothesis ends after %0d steps, then mapping %0d; core locked on %0d clocks of it%s; STATUS %0d reads, %0d locked; IRQ_STATUS %08h",
             delay, move_steps, moved_mapping, lock_clocks,
             lock_clocks != 0 ? $sformatf(" from %0d steps", lock_steps) : "", poll_reads, poll_locked_reads, value);

    if (lock_clocks != 0) begin
      if (dwell_lock_runs == 0) begin
        dwell_first_lock_steps = lock_steps;
      end
      dwell_lock_runs++;
      dwell_lock_clocks += lock_clocks;
    end
    if (poll_locked_reads != 0) begin
      if (dwell_locked_reads == 0) begin
        dwell_first_locked = poll_first_locked;
      end
      dwell_locked_reads += poll_locked_reads;
    end
    if (value[0] !== 1'b0) begin
      dwell_irq_runs++;
      dwell_irq_value = value;
    end
    if (move_steps < dwell_end || move_steps > dwell_end + REWOUND_STEPS) begin
      dwell_bad_moves++;
      dwell_move_steps = move_steps;
    end
    if (moved_mapping !== 3'd1) begin
      dwell_bad_mappings++;
      dwell_mapping = moved_mapping;
    end
  endtask

  task automatic test_dwell_lock();
    int symbols;
    int node_step;
    int dwell_end;
    int runs;
    if (!load_words("dwell_lock.cfg") || !load_writes("dwell_lock.reg")) begin
      return;
    end
    symbols = words[0];
    node_step = words[1];
    dwell_end = words[2];
    if (!file_exists({stimulus, "/dwell_lock.sym"})) begin
      return;
    end
    if (!$value$plusargs("runs=%d", runs)) begin
      runs = 12;
    end
    $display("dwell_lock: node test passes on step %0d, the dwell's last step is %0d", node_step, dwell_end - 1);
    control_lock(symbols, dwell_end, words[3], words[4][2:0]);

    dwell_lock_clocks = 0;
    dwell_lock_runs = 0;
    dwell_locked_reads = 0;
    dwell_irq_runs = 0;
    dwell_bad_moves = 0;
    dwell_bad_mappings = 0;
    for (int run = 0; run < runs; run++) begin
      dwell_run(symbols, dwell_end, run);
    end

    $display("dwell_lock: %0d runs: core lock on the first hypothesis in %0d, STATUS locked in %0d reads, IRQ_STATUS bit 0 set in %0d",
             runs, dwell_lock_runs, dwell_locked_reads, dwell_irq_runs);
    if (dwell_lock_runs != 0) begin
      fail($sformatf("the core reports lock after %0d steps while the first hypothesis is current, where the dwell ends after %0d (%0d clocks in %0d of %0d runs)",
                     dwell_first_lock_steps, dwell_end, dwell_lock_clocks, dwell_lock_runs, runs));
    end
    if (dwell_locked_reads != 0) begin
      fail($sformatf("STATUS reads %s on %0d reads while the first hypothesis is current",
                     status_text(dwell_first_locked), dwell_locked_reads));
    end
    if (dwell_irq_runs != 0) begin
      fail($sformatf("IRQ_STATUS reads %08h after the move to the next hypothesis in %0d of %0d runs",
                     dwell_irq_value, dwell_irq_runs, runs));
    end
    if (dwell_bad_moves != 0) begin
      fail($sformatf("the first hypothesis ends after %0d steps, where its dwell ends after %0d", dwell_move_steps,
                     dwell_end));
    end
    if (dwell_bad_mappings != 0) begin
      fail($sformatf("the search moves to mapping %0d, not 1", dwell_mapping));
    end
  endtask

  // MAIN SEQUENCE
  initial begin
    faults = 0;
    failure = "";
    cycle = 0;
    polling = 1'b0;
    poll_running = 1'b0;
    core_watch = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      stimulus = "tests/cases";
    end
    if (!$value$plusargs("watchdog=%d", watchdog_cycles)) begin
      watchdog_cycles = 1_000_000;
    end

    // POWER-ON RESET
    repeat (10) @(negedge pclk);
    presetn = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge pclk);
    wait_acknowledged("power-on");

    case (test_name)
      "depuncture_gap": test_depuncture_gap();
      "status_phase":   test_status_phase();
      "dwell_lock":     test_dwell_lock();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
