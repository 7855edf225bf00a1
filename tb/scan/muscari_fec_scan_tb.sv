// Scan shift through every chain of a stitched netlist, with chain lengths read from a list.
module muscari_fec_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int      CHAINS     = 17;
  localparam int      MAX_LENGTH = 8192;
  localparam realtime SHIFT_HALF = 25ns;   // 20 MHz

  // DUT
  logic              clk;
  logic              pclk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic              sym_ready;
  logic [7:0]        ts_data;
  logic              ts_valid;
  logic              ts_start;
  logic              ts_error;
  logic              apb_ready;
  logic [31:0]       apb_rdata;
  logic              apb_slverr;
  logic              irq;

  `ifndef SCAN_DUT
  `define SCAN_DUT muscari_fec
  `endif

  `SCAN_DUT dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (pclk),
    .presetn    (1'b1),
    .sym_valid  (1'b0),
    .sym_ready  (sym_ready),
    .sym_i      (3'd0),
    .sym_q      (3'd0),
    .ts_data    (ts_data),
    .ts_valid   (ts_valid),
    .ts_start   (ts_start),
    .ts_error   (ts_error),
    .apb_addr   (12'd0),
    .apb_sel    (1'b0),
    .apb_enable (1'b0),
    .apb_write  (1'b0),
    .apb_wdata  (32'd0),
    .apb_strb   (4'd0),
    .apb_prot   (3'd0),
    .apb_ready  (apb_ready),
    .apb_rdata  (apb_rdata),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks shift at the same rate and phase
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(SHIFT_HALF);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

  // CHAIN LIST
  int length [CHAINS];
  int listed;

  task automatic read_chains(input string path);
    int    file;
    int    line_number;
    int    chain;
    int    flops;
    string line;
    string rest;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open the chain list %s", path);
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if ($sscanf(line, " %s", rest) != 1 || rest.substr(0, 0) == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s", chain, flops, rest) != 2) begin
        $fatal(1, "%s:%0d: expected 'CHAIN LENGTH', read '%s'", path, line_number, line);
      end
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "%s:%0d: chain %0d of %0d flops is out of range", path, line_number, chain, flops);
      end
      if (length[chain] != 0) begin
        $fatal(1, "%s:%0d: chain %0d is listed twice", path, line_number, chain);
      end
      length[chain] = flops;
      listed++;
    end
    $fclose(file);
    if (listed == 0) begin
      $fatal(1, "%s lists no chain", path);
    end
  endtask

  // PATTERN
  // Each chain gets its own maximal-length sequence, so a swapped, inverted, short or long chain
  // gives a mismatch rather than a lucky match.
  bit   pattern  [CHAINS][];
  logic observed [CHAINS][];

  function automatic void make_pattern(input int chain, input int cycles);
    logic [15:0] state;
    state = 16'hACE1 ^ 16'(chain * 16'h1F3B);
    if (state == 16'd0) begin
      state = 16'd1;
    end
    pattern[chain] = new[cycles];
    observed[chain] = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[chain][cycle] = state[0];
      state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
    end
  endfunction

  // The shortest delay at which the output repeats the input, for the report of a failed chain
  function automatic int behaves_as(input int chain, input int cycles);
    bit follows;
    for (int delay = 0; delay < cycles / 2; delay++) begin
      follows = 1'b1;
      for (int cycle = delay; cycle < cycles && follows; cycle++) begin
        follows = (observed[chain][cycle] === pattern[chain][cycle - delay]);
      end
      if (follows) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge, half a period away from the
  // capturing edge. After L rising edges a chain of L flops shows at its output what entered it.
  string path;
  int    expected_chains;
  int    longest;
  int    cycles;
  int    failed;
  int    unknown [CHAINS];
  int    wrong   [CHAINS];
  logic  seen;

  initial begin
    scan_in = '0;
    listed  = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no chain list given: +chains=FILE");
    end
    read_chains(path);
    if ($value$plusargs("chain_count=%d", expected_chains) && listed != expected_chains) begin
      $fatal(1, "%s lists %0d chains, the design has %0d", path, listed, expected_chains);
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, cycles);
      unknown[chain] = 0;
      wrong[chain]   = 0;
    end
    $display("%s: %0d chains, longest %0d flops, %0d shift cycles at 20 MHz", path, listed, longest, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0) begin
          continue;
        end
        seen = scan_out[chain];
        observed[chain][cycle] = seen;
        if (cycle >= length[chain]) begin
          if ($isunknown(seen)) begin
            unknown[chain]++;
          end else if (seen !== pattern[chain][cycle - length[chain]]) begin
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      if (length[chain] == 0) begin
        continue;
      end
      if (unknown[chain] == 0 && wrong[chain] == 0) begin
        $display("chain %0d: %0d flops flushed", chain, length[chain]);
      end else begin
        failed++;
        delay = behaves_as(chain, cycles);
        $display("chain %0d: FAILED, %0d unknown and %0d wrong bits of %0d after %0d flops", chain,
                 unknown[chain], wrong[chain], cycles - length[chain], length[chain]);
        if (delay >= 0) begin
          $display("chain %0d: the output repeats the input after %0d cycles", chain, delay);
        end else begin
          $display("chain %0d: the output does not repeat the input at any delay", chain);
        end
      end
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains do not flush", failed, listed);
    end else begin
      $display("SCAN PASS: %0d chains flushed", listed);
    end
    $finish;
  end

endmodule
