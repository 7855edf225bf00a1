// Four-state run of the decoder from an unknown start, with each kind of reset in turn.
module muscari_fec_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fec_pkg::*;
  import fec_regs_pkg::*;

  parameter int NUM_PASSES = 3;

  localparam realtime CLK_HALF  = 3.846ns;
  localparam realtime PCLK_HALF = 10.0ns;
  localparam int      MAX_SYMBOLS = 1 << 18;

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
  logic [16:0] scan_out;

  // A netlist has no parameters
`ifdef XCHECK_NETLIST
  muscari_fec dut (
`else
  muscari_fec #(
    .NUM_PASSES (NUM_PASSES)
  ) dut (
`endif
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
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (17'd0),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #1.3ns;
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // UNKNOWN OUTPUTS
  // Armed at the end of the power-on reset and never disarmed, so a later reset is watched while it
  // is asserted as well. Every change of an output is seen, not only its value at a clock edge.
  bit    armed;
  int    unknown_events;
  string phase_name;

  task automatic unknown_seen(input string what);
    unknown_events++;
    if (unknown_events <= 20) begin
      $display("%0.1f ns: unknown %s in phase '%s'", $realtime, what, phase_name);
    end
  endtask

  always @(sym_ready or ts_valid or ts_start or ts_error or armed) begin
    if (armed && $isunknown({sym_ready, ts_valid, ts_start, ts_error})) begin
      unknown_seen($sformatf("core output: sym_ready %b ts_valid %b ts_start %b ts_error %b",
                             sym_ready, ts_valid, ts_start, ts_error));
    end
  end

  always @(apb_ready or apb_slverr or irq or armed) begin
    if (armed && $isunknown({apb_ready, apb_slverr, irq})) begin
      unknown_seen($sformatf("APB output: apb_ready %b apb_slverr %b irq %b", apb_ready, apb_slverr, irq));
    end
  end

  always @(posedge clk) begin
    if (armed && ts_valid === 1'b1 && $isunknown(ts_data)) begin
      unknown_seen($sformatf("ts_data %b with ts_valid", ts_data));
    end
  end

  // SYMBOL SOURCE
  // A rate 1/2 stream with the search's first hypothesis, offered every clock, so each symbol
  // taken is one step.
  logic [5:0] symbols [0:MAX_SYMBOLS-1];
  int         symbol_count;
  int         index;
  int         taken;
  bit         offering;

  always @(posedge clk) begin
    if (sym_valid && sym_ready === 1'b1) begin
      taken++;
      index = (index + 1) % symbol_count;
    end
    #0.5ns;
    sym_valid = offering;
    {sym_i, sym_q} = offering ? symbols[index] : 6'd0;
  end

  // APB MASTER
  int transfers;
  int sweeps;
  int unknown_reads;
  bit reading;
  bit sweep_busy;
  int ts_bytes;
  int ts_errors;

  always @(posedge clk) begin
    if (ts_valid === 1'b1) begin
      ts_bytes++;
      if (ts_error === 1'b1) begin
        ts_errors++;
      end
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waits;
    @(posedge pclk);
    #1ns;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    apb_strb   = write ? 4'b1111 : 4'b0000;
    @(posedge pclk);
    #1ns;
    apb_enable = 1'b1;
    waits      = 0;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && waits < 8) begin
      waits++;
      @(posedge pclk);
    end
    if (apb_ready !== 1'b1) begin
      $error("APB transfer at 0x%03h never completed", addr);
    end
    rdata  = apb_rdata;
    slverr = apb_slverr;
    transfers++;
    #1ns;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
  endtask

  int lock_step;

  task automatic read_checked(input logic [11:0] addr, input string name);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b0, addr, 32'd0, rdata, slverr);
    if (addr == ADDR_STATUS && rdata[0] === 1'b1 && lock_step < 0) begin
      lock_step = taken;
    end
    if ($isunknown({rdata, slverr})) begin
      unknown_reads++;
      if (unknown_reads <= 20) begin
        $display("%0.1f ns: unknown read of %s: %h slverr %b in phase '%s'", $realtime, name, rdata, slverr,
                 phase_name);
      end
    end
  endtask

  // One sweep reads STATUS, IRQ_STATUS and every counter
  always begin
    wait (reading);
    sweep_busy = 1'b1;
    read_checked(ADDR_STATUS, "STATUS");
    read_checked(ADDR_IRQ_STATUS, "IRQ_STATUS");
    read_checked(ADDR_CHANNEL_BIT_ERRORS, "CHANNEL_BIT_ERRORS");
    for (int pass = 0; pass < NUM_PASSES; pass++) begin
      read_checked(ADDR_PASS_COUNTERS + 12'(16 * pass), $sformatf("PASS%0d_CODEWORDS", pass + 1));
      read_checked(ADDR_PASS_COUNTERS + 12'(16 * pass + 4), $sformatf("PASS%0d_CORRECTED", pass + 1));
      read_checked(ADDR_PASS_COUNTERS + 12'(16 * pass + 8), $sformatf("PASS%0d_UNCORRECTABLE", pass + 1));
      read_checked(ADDR_PASS_COUNTERS + 12'(16 * pass + 12), $sformatf("PASS%0d_CORRECTED_BYTES", pass + 1));
    end
    sweeps++;
    sweep_busy = 1'b0;
  end

  task automatic stop_reading();
    reading = 1'b0;
    wait (!sweep_busy);
  endtask

  // Both interrupt sources are enabled, so that irq follows IRQ_STATUS. This register is not part of
  // the decoding configuration.
  task automatic enable_interrupts();
    logic [31:0] rdata;
    logic        slverr;
    repeat (4) @(posedge pclk);
    apb_transfer(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0003, rdata, slverr);
  endtask

  // RESETS
  // Both resets are high at time 0 and fall before the first clock edge, because a reset that starts
  // low gives no falling edge and leaves the flops unknown.
  task automatic power_on_reset();
    #1ns;
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #2ns;
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #0.5ns;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #0.5ns;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    @(posedge pclk);
    #2ns;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    #2ns;
    presetn = 1'b1;
  endtask

  // PHASES
  int steps;
  int failures;

  task automatic run_phase(input string name, input bit core, input bit apb);
    int cycles;
    int first_sweep;
    int first_byte;
    int first_error;
    phase_name = name;
    if (apb) begin
      stop_reading();
    end
    offering = 1'b0;
    if (!armed) begin
      power_on_reset();
    end else begin
      fork
        if (core) core_reset();
        if (apb) apb_reset();
      join
    end
    index    = 0;
    taken    = 0;
    offering = 1'b1;
    armed    = 1'b1;
    if (apb) begin
      enable_interrupts();
    end
    reading     = 1'b1;
    lock_step   = -1;
    first_sweep = sweeps;
    first_byte  = ts_bytes;
    first_error = ts_errors;
    cycles      = 0;
    // A run that has shown many unknowns already has its answer
    while (taken < steps && cycles < 2 * steps && unknown_events + unknown_reads < 1000) begin
      @(posedge clk);
      cycles++;
    end
    $display("phase '%s': %0d steps in %0d clocks, lock seen at step %0d, %0d register sweeps, %0d transport bytes (%0d with ts_error), ends at %0.1f us",
             name, taken, cycles, lock_step, sweeps - first_sweep, ts_bytes - first_byte, ts_errors - first_error,
             $realtime / 1000.0);
    if (taken < steps) begin
      failures++;
      $error("phase '%s' took only %0d of %0d symbols", name, taken, steps);
    end
    if (sweeps - first_sweep < 2) begin
      failures++;
      $error("phase '%s' completed only %0d register sweeps", name, sweeps - first_sweep);
    end
  endtask

  // TEST SEQUENCE
  string path;

  initial begin
    rst_n      = 1'b1;
    presetn    = 1'b1;
    sym_valid  = 1'b0;
    sym_i      = 3'd0;
    sym_q      = 3'd0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
    apb_write  = 1'b0;
    apb_addr   = '0;
    apb_wdata  = '0;
    apb_strb   = '0;
    apb_prot   = '0;
    armed      = 1'b0;
    reading    = 1'b0;
    sweep_busy = 1'b0;
    offering   = 1'b0;
    index      = 0;
    failures   = 0;
    phase_name = "power-on";

    if (!$value$plusargs("steps=%d", steps)) begin
      steps = 3 * DELAY_STEPS;
    end
    if (!$value$plusargs("symbols=%s", path)) begin
      $fatal(1, "no stream given: +symbols=FILE");
    end
    $readmemh(path, symbols);
    symbol_count = 0;
    while (symbol_count < MAX_SYMBOLS && !$isunknown(symbols[symbol_count])) begin
      symbol_count++;
    end
    if (symbol_count < 1000) begin
      $fatal(1, "stream %s holds only %0d symbols", path, symbol_count);
    end
    $display("stream %s: %0d symbols, %0d steps after each reset", path, symbol_count, steps);

    run_phase("power-on, both resets", 1'b1, 1'b1);
    run_phase("rst_n alone", 1'b1, 1'b0);
    run_phase("presetn alone", 1'b0, 1'b1);
    run_phase("both resets", 1'b1, 1'b1);
    stop_reading();

    $display("%0d APB transfers, %0d unknown output events, %0d unknown register reads",
             transfers, unknown_events, unknown_reads);
    if (unknown_events > 0 || unknown_reads > 0 || failures > 0) begin
      $error("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
