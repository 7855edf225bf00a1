// One segment of the soft-symbol delay line, packing 32 steps into three words of its own macro.
module fec_delay_segment #(
  parameter int GROUPS = 168                 // 32-step groups held, the delay is 32 * GROUPS steps
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       restart,
  input  logic       step,
  input  logic [5:0] in_step,
  output logic [5:0] out_step
);

  localparam logic [8:0] LAST_BASE = 9'(3 * (GROUPS - 1));
  localparam logic [7:0] LAST_GROUP = 8'(GROUPS - 1);

  logic        gated_clk;
  logic        capture_clk;
  logic        capture;
  logic [4:0]  position;                    // place of the next step within its group
  logic        stepped;                     // a step was taken on the last edge
  logic [8:0]  base;                        // first word of the group being written
  logic [7:0]  groups_done;
  logic        filled;
  logic        output_real;
  logic [71:0] pack;                        // last twelve input steps, newest in the low bits
  logic [7:0]  pack_nibbles;                // steps 30 and 31 bound for words 0 and 1
  logic [17:0] tail;                        // last three steps of the word being read
  logic [11:0] read_nibbles;                // steps 30 and 31 gathered from the three words
  logic [5:0]  next_out;
  logic [8:0]  next_base;

  logic        access;
  logic        write;
  logic [8:0]  addr_base;
  logic [1:0]  addr_offset;
  logic [8:0]  addr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic [63:0] rdata;
  logic [3:0]  write_nibble;

  // CLOCK GATE
  fec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (step | restart),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // STEP COUNTING
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      position    <= '0;
      groups_done <= '0;
      filled      <= 1'b0;
      base        <= LAST_BASE;
    end else if (restart) begin
      position    <= '0;
      groups_done <= '0;
      filled      <= 1'b0;
      base        <= LAST_BASE;
    end else begin
      position <= position + 5'd1;
      if (position == 5'd31 && groups_done != LAST_GROUP) begin
        groups_done <= groups_done + 8'd1;
      end
      if (position == 5'd31 && groups_done == LAST_GROUP) begin
        filled <= 1'b1;
      end
      // The base moves only after the nibble writes of the group before have gone out
      if (position == 5'd4) begin
        base <= next_base;
      end
    end
  end

  assign next_base = (base == LAST_BASE) ? 9'd0 : base + 9'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepped <= 1'b0;
    end else begin
      stepped <= step & ~restart;
    end
  end

  // INPUT PACKING
  // The pack also shifts on a restart edge, which costs nothing because the words written before
  // the first full group are never read. Holding it would put a multiplexer on each of its flops.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack <= '0;
    end else begin
      pack <= {pack[65:0], in_step};
    end
  end


  // MEMORY SCHEDULE
  // Each access is issued in the cycle after a step of a fixed place in the group. No two of the
  // places are adjacent, so the macro is never accessed in consecutive cycles.
  always_comb begin
    access       = 1'b0;
    write        = 1'b0;
    addr_base    = base;
    addr_offset  = 2'd0;
    wmask        = '0;
    write_nibble = pack[3:0];
    case (position)
      5'd2: begin
        access       = groups_done != 8'd0;
        write        = 1'b1;
        wmask        = {4'hF, 60'd0};
        write_nibble = pack_nibbles[7:4];
      end
      5'd4: begin
        access       = groups_done != 8'd0;
        write        = 1'b1;
        addr_offset  = 2'd1;
        wmask        = {4'hF, 60'd0};
        write_nibble = pack_nibbles[3:0];
      end
      5'd6: begin
        access      = 1'b1;
        addr_offset = 2'd1;
      end
      5'd12: begin
        access = 1'b1;
        write  = 1'b1;
        wmask  = {4'h0, {60{1'b1}}};
      end
      5'd16: begin
        access      = 1'b1;
        addr_offset = 2'd2;
      end
      5'd22: begin
        access      = 1'b1;
        write       = 1'b1;
        addr_offset = 2'd1;
        wmask       = {4'h0, {60{1'b1}}};
      end
      5'd26: begin
        access    = 1'b1;
        addr_base = next_base;
      end
      5'd0: begin
        access      = 1'b1;
        write       = 1'b1;
        addr_offset = 2'd2;
        wmask       = '1;
      end
      default: begin
        access = 1'b0;
      end
    endcase
  end

  assign addr  = addr_base + {7'd0, addr_offset};
  assign wdata = {write_nibble, pack[71:12]};

  sram_512x64 u_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (stepped & access),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .wmask     (wmask),
    .rdata     (rdata)
  );

  // CAPTURE REGISTERS
  // The pack nibbles, the tail and the read nibbles load together at places 5, 15, 25 and 31, each
  // loading only where its old value is no longer needed, so one gate serves them without hold
  // multiplexers. The tail keeps word positions 7 to 9 and the read nibbles shift in the top
  // nibble of each word, both before the next read replaces the read data.
  assign capture = step & (position == 5'd5 || position == 5'd15 || position == 5'd25 || position == 5'd31);

  fec_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_nibbles <= '0;
      tail         <= '0;
      read_nibbles <= '0;
    end else begin
      pack_nibbles <= {pack[5:0], in_step[5:4]};
      tail         <= rdata[17:0];
      read_nibbles <= {read_nibbles[7:0], rdata[63:60]};
    end
  end

  // OUTPUT UNPACKING
  always_comb begin
    case (position)
      5'd31, 5'd9, 5'd19: next_out = rdata[59:54];
      5'd0, 5'd10, 5'd20: next_out = rdata[53:48];
      5'd1, 5'd11, 5'd21: next_out = rdata[47:42];
      5'd2, 5'd12, 5'd22: next_out = rdata[41:36];
      5'd3, 5'd13, 5'd23: next_out = rdata[35:30];
      5'd4, 5'd14, 5'd24: next_out = rdata[29:24];
      5'd5, 5'd15, 5'd25: next_out = rdata[23:18];
      5'd6, 5'd16, 5'd26: next_out = tail[17:12];
      5'd7, 5'd17, 5'd27: next_out = tail[11:6];
      5'd8, 5'd18, 5'd28: next_out = tail[5:0];
      5'd29:              next_out = read_nibbles[11:6];
      default:            next_out = read_nibbles[5:0];
    endcase
  end

  // Words of groups not written since the restart read as zero
  assign output_real = filled | (position == 5'd31 && groups_done == LAST_GROUP);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_step <= '0;
    end else if (restart) begin
      out_step <= '0;
    end else begin
      out_step <= output_real ? next_out : 6'd0;
    end
  end

endmodule
