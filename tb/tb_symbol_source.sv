module tb_symbol_source #(
  parameter int MAX_SYMBOLS = 1 << 19
) (
  input  logic       clk,
  input  logic       sym_ready,
  output logic       sym_valid,
  output logic [2:0] sym_i,
  output logic [2:0] sym_q,
  output int         position     // symbols taken since the stream start, laps included
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [5:0] symbols [0:MAX_SYMBOLS-1];
  int errors;
  int count;
  int index;
  int laps;
  bit running;
  bit wrap;               // start again at symbol 0 after the last one
  int idle_percent;       // share of cycles with sym_valid low
  int invert_first;       // soft values are negated from this symbol
  int invert_last;        // to this one
  bit invert_all;         // soft values are negated from now on
  bit shift_code_bit;     // drop the first code bit, which moves the puncture phase at rate 1/2 to 1
  bit constant;           // offer constant_symbol in every cycle instead of the stream
  logic [5:0] constant_symbol;
  longint taken;
  bit ready_seen;
  bit jump_requested;
  int jump_target;

  initial begin
    errors = 0;
    count = 0;
    index = 0;
    laps = 0;
    position = 0;
    running = 1'b0;
    wrap = 1'b0;
    idle_percent = 0;
    invert_first = -1;
    invert_last = -1;
    invert_all = 1'b0;
    shift_code_bit = 1'b0;
    constant = 1'b0;
    constant_symbol = 6'd0;
    taken = 0;
    ready_seen = 1'b0;
    jump_requested = 1'b0;
    jump_target = 0;
    sym_valid = 1'b0;
    sym_i = 3'd0;
    sym_q = 3'd0;
  end

  task automatic load(input string path, input int symbol_count);
    if (symbol_count > MAX_SYMBOLS || symbol_count <= 0) begin
      errors++;
      $display("ERROR symbol source: %s holds %0d symbols, the bench takes 1 to %0d", path, symbol_count, MAX_SYMBOLS);
      count = 0;
      return;
    end
    $readmemh(path, symbols);
    count = symbol_count;
    index = 0;
    laps = 0;
    position = 0;
    running = 1'b0;
    invert_first = -1;
    invert_last = -1;
    invert_all = 1'b0;
    shift_code_bit = 1'b0;
    constant = 1'b0;
  endtask

  // The jump lands before the next symbol is offered, so the symbol taken after it is jump_target.
  task automatic jump(input int target);
    jump_target = target;
    jump_requested = 1'b1;
  endtask

  task automatic start(input int target);
    jump(target);
    running = 1'b1;
  endtask

  function automatic bit finished();
    return !wrap && index >= count - shift_code_bit;
  endfunction

  // OFFER AND TRANSFER
  // A transfer happens at the rising edge between two falling ones, where the symbol offered and the
  // ready seen at the earlier falling edge were both high.
  always @(negedge clk) begin
    if (sym_valid && ready_seen) begin
      index = index + 1;
      taken = taken + 1;
      if (wrap && index >= count) begin
        index = 0;
        laps++;
      end
    end
    ready_seen = (sym_ready === 1'b1);
    if (jump_requested) begin
      index = jump_target;
      laps = 0;
      jump_requested = 1'b0;
    end
    position = laps * count + index;

    if (running && constant) begin
      sym_valid = 1'b1;
      {sym_i, sym_q} = constant_symbol;
    end else if (running && index < count - shift_code_bit && $urandom_range(99) >= idle_percent) begin
      sym_valid = 1'b1;
      {sym_i, sym_q} = shift_code_bit ? {symbols[index][2:0], symbols[index + 1][5:3]} : symbols[index];
      if (invert_all || (index >= invert_first && index <= invert_last)) begin
        {sym_i, sym_q} = ~{sym_i, sym_q};
      end
    end else begin
      sym_valid = 1'b0;
      {sym_i, sym_q} = 6'($urandom);
    end
  end

endmodule
