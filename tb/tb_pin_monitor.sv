module tb_pin_monitor (
  input logic clk
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DELAY_STEPS = 21568;
  localparam int FIRST_LATER = 2;
  localparam int LAST_LATER  = 3;
  localparam int SHOWN       = 5;       // mismatches printed per pass

  // EXPECTED PINS
  // One entry a step of each later pass: 0 no pin, 1 not described, 2 a pin of 0, 3 a pin of 1
  byte unsigned expected [];
  int  span;
  int  limit [FIRST_LATER:LAST_LATER];          // steps the pin file describes
  int  file_bytes [FIRST_LATER:LAST_LATER];
  int  file_skipped [FIRST_LATER:LAST_LATER];
  bit  armed;
  string case_name;

  // RESULTS
  int errors;
  int errors_at_load;
  int compared [FIRST_LATER:LAST_LATER];
  int pinned [FIRST_LATER:LAST_LATER];
  int mismatches [FIRST_LATER:LAST_LATER];
  int skipped_pinned [FIRST_LATER:LAST_LATER];  // pinned steps that the model leaves undescribed

  // PROBE
  // The pins have no port, so they are taken at the pin inputs of each later pass.
  logic step;
  logic restart;
  logic pin_valid [FIRST_LATER:LAST_LATER];
  logic pin_bit [FIRST_LATER:LAST_LATER];

  assign step       = muscari_fec_tb.dut.step;
  assign restart    = muscari_fec_tb.dut.pipe_restart;
  assign pin_valid[2] = muscari_fec_tb.dut.gen_pass[2].u_pass.pin_valid;
  assign pin_bit[2]   = muscari_fec_tb.dut.gen_pass[2].u_pass.pin_bit;
  assign pin_valid[3] = muscari_fec_tb.dut.gen_pass[3].u_pass.pin_valid;
  assign pin_bit[3]   = muscari_fec_tb.dut.gen_pass[3].u_pass.pin_bit;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // PIN FILE
  function automatic void allocate();
    for (int k = FIRST_LATER; k <= LAST_LATER; k++) begin
      span = (limit[k] > span) ? limit[k] : span;
    end
    expected = new[(LAST_LATER - FIRST_LATER + 1) * span];
  endfunction

  task automatic load(input string name);
    string line;
    int handle;
    int pass;
    int count;
    int last;
    int first;
    int value;
    string token;
    int lines [FIRST_LATER:LAST_LATER];
    int skips [FIRST_LATER:LAST_LATER];
    case_name = name;
    errors_at_load = errors;
    armed = 1'b0;
    span = 0;
    expected.delete();
    for (int k = FIRST_LATER; k <= LAST_LATER; k++) begin
      limit[k] = 0;
      file_bytes[k] = 0;
      file_skipped[k] = 0;
      lines[k] = 0;
      skips[k] = 0;
      compared[k] = 0;
      pinned[k] = 0;
      mismatches[k] = 0;
      skipped_pinned[k] = 0;
    end
    handle = $fopen({"tests/cases/", name, ".pin"}, "r");
    if (handle == 0) begin
      fail($sformatf("case %s has no pin file", name));
      return;
    end

    while (!$feof(handle)) begin
      if ($fgets(line, handle) <= 0) begin
        continue;
      end
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        if ($sscanf(line, "// pass %d: %d pinned bytes, %d not described, within steps 0 to %d", pass, count,
                    value, last) == 4) begin
          if (pass < FIRST_LATER || pass > LAST_LATER || expected.size() != 0) begin
            fail($sformatf("%s.pin: range line out of place: %s", name, line));
          end else begin
            limit[pass] = last + 1;
            file_bytes[pass] = count;
            file_skipped[pass] = value;
          end
        end
        continue;
      end

      if (expected.size() == 0) begin
        allocate();
      end
      if ($sscanf(line, "%d %h %s", pass, first, token) != 3 || pass < FIRST_LATER || pass > LAST_LATER
          || first < 0 || first + 8 > limit[pass] || !(token == "--" || $sscanf(token, "%h", value) == 1)
          || value > 255) begin
        fail($sformatf("%s.pin: unreadable pin line: %s", name, line));
        continue;
      end
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        expected[(pass - FIRST_LATER) * span + first + bit_index] =
            (token == "--") ? 8'd1 : 8'd2 + 8'((value >> (7 - bit_index)) & 1);
      end
      if (token == "--") begin
        skips[pass]++;
      end else begin
        lines[pass]++;
      end
    end
    $fclose(handle);
    if (expected.size() == 0) begin
      allocate();
    end

    for (int k = FIRST_LATER; k <= LAST_LATER; k++) begin
      if (lines[k] != file_bytes[k] || skips[k] != file_skipped[k]) begin
        fail($sformatf("%s.pin: pass %0d has %0d pin and %0d undescribed lines, its range line says %0d and %0d", name,
                       k, lines[k], skips[k], file_bytes[k], file_skipped[k]));
      end
    end
    if (limit[FIRST_LATER] == 0) begin
      fail($sformatf("%s.pin: no pins for pass %0d", name, FIRST_LATER));
    end
    armed = 1'b1;
  endtask

  // COMPARISON
  // A step is taken where step is high without a restart. Pass k takes the pass-1 step (k-1) D
  // steps after pass 1 did, through the delay lines.
  int steps_taken;

  initial begin
    steps_taken = 0;
    errors = 0;
    armed = 1'b0;
  end

  always @(negedge clk) begin
    if (restart === 1'b1) begin
      steps_taken = 0;
    end else if (step === 1'b1) begin
      if (armed) begin
        for (int k = FIRST_LATER; k <= LAST_LATER; k++) begin
          compare(k, steps_taken - (k - 1) * DELAY_STEPS);
        end
      end
      steps_taken++;
    end
  end

  function automatic void compare(input int pass, input int local_step);
    byte unsigned want;
    if (local_step < 0 || local_step >= limit[pass]) begin
      return;
    end
    want = expected[(pass - FIRST_LATER) * span + local_step];
    if (want == 8'd1) begin
      skipped_pinned[pass] += (pin_valid[pass] === 1'b1);
      return;
    end
    compared[pass]++;
    if (pin_valid[pass] === 1'b1) begin
      pinned[pass]++;
    end
    if (pin_valid[pass] !== want[1] || (want[1] && pin_bit[pass] !== want[0])) begin
      mismatches[pass]++;
      if (mismatches[pass] <= SHOWN) begin
        fail($sformatf("%s: pass %0d step %0d has pin_valid %b, pin_bit %b, the model %s", case_name, pass,
                       local_step, pin_valid[pass], pin_bit[pass], want[1] ? $sformatf("pins %0d", want[0]) : "pins nothing"));
      end else begin
        errors++;
      end
    end
  endfunction

  // Every described step must have been compared, or the comparison did not run.
  task automatic check();
    string details;
    if (!armed) begin
      fail($sformatf("%s: pins not compared, the pin file did not load", case_name));
      return;
    end
    details = "";
    for (int k = FIRST_LATER; k <= LAST_LATER; k++) begin
      if (limit[k] == 0) begin
        continue;
      end
      if (compared[k] != limit[k] - 8 * file_skipped[k]) begin
        fail($sformatf("%s: pass %0d pins compared on %0d of %0d steps", case_name, k, compared[k],
                       limit[k] - 8 * file_skipped[k]));
      end
      if (pinned[k] != 8 * file_bytes[k] && mismatches[k] == 0) begin
        fail($sformatf("%s: pass %0d saw %0d pinned steps, the model %0d", case_name, k, pinned[k], 8 * file_bytes[k]));
      end
      if (details.len() > 0) begin
        details = {details, ", "};
      end
      details = {details, $sformatf("pass %0d %0d pinned bytes over %0d steps, %0d steps differ", k, file_bytes[k],
                                    compared[k], mismatches[k])};
      if (file_skipped[k] > 0) begin
        $display("NOTE pins %s: pass %0d pins %0d of the %0d steps of sync bytes before the model's first codeword, not compared",
                 case_name, k, skipped_pinned[k], 8 * file_skipped[k]);
      end
    end
    armed = 1'b0;
    if (errors == errors_at_load) begin
      $display("PASS pins %s: %s", case_name, details);
    end else begin
      $display("FAIL pins %s: %s (%0d errors)", case_name, details, errors - errors_at_load);
    end
  endtask

endmodule
