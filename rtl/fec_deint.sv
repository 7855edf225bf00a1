// Forney deinterleaver of depth 12 and cell 17 bytes, held in one 512x32 SRAM.
module fec_deint (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       test_mode,
  input  logic       byte_step,
  input  logic [3:0] branch,
  input  logic [7:0] in_byte,
  input  logic       in_erasure,
  output logic [7:0] out_byte,
  output logic       out_erasure
);

  import fec_pkg::*;

  localparam int DIRECT_BRANCH = INTERLEAVE_DEPTH - 1;

  // Branch j holds (11 - j) * 17 entries of 9 bits. Each of the three 9-bit slots of a word is
  // a column of 374 words held by whole branches (slot 0: branches 0, 1, 10; slot 1: 2, 3, 6;
  // slot 2: 4, 5, 7, 8, 9), so a branch pointer is a plain word address and no entry is split.
  function automatic int branch_length(input int j);
    return (INTERLEAVE_DEPTH - 1 - j) * INTERLEAVE_CELL;
  endfunction

  function automatic int branch_slot(input int j);
    if (j == 0 || j == 1 || j == 10) begin
      return 0;
    end else if (j == 2 || j == 3 || j == 6) begin
      return 1;
    end else begin
      return 2;
    end
  endfunction

  function automatic int branch_base(input int j);
    int base;
    base = 0;
    for (int i = 0; i < j; i++) begin
      if (branch_slot(i) == branch_slot(j)) begin
        base = base + branch_length(i);
      end
    end
    return base;
  endfunction

  logic [DIRECT_BRANCH-1:0][8:0] pointer;
  logic [DIRECT_BRANCH-1:0]      filled;

  logic       stored;
  logic [3:0] predicted;
  logic [1:0] predicted_slot;
  logic       current_filled;

  assign stored    = (branch < 4'(DIRECT_BRANCH));
  assign predicted = stored ? branch + 4'd1 : 4'd0;

  always_comb begin
    predicted_slot = '0;
    current_filled = 1'b0;
    for (int j = 0; j < DIRECT_BRANCH; j++) begin
      if (predicted == 4'(j)) begin
        predicted_slot = 2'(branch_slot(j));
      end
      if (branch == 4'(j)) begin
        current_filled = filled[j];
      end
    end
  end

  // ACCESS SCHEDULE
  // The entry of the next branch is fetched ahead, because the oldest entry of a branch must be
  // on the output at the step that consumes the branch. The write takes the first cycle after
  // the step and the read the third, so the macro never sees two accesses in a row.
  logic       write_due;
  logic [1:0] read_wait;
  logic       read_due;
  logic [3:0] write_branch;
  logic [8:0] write_entry;
  logic       prefetch_valid;
  logic [3:0] prefetch_branch;
  logic [1:0] prefetch_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_due       <= 1'b0;
      read_wait       <= '0;
      read_due        <= 1'b0;
      write_branch    <= '0;
      write_entry     <= '0;
      prefetch_valid  <= 1'b0;
      prefetch_branch <= '0;
      prefetch_slot   <= '0;
    end else if (restart) begin
      write_due      <= 1'b0;
      read_wait      <= '0;
      read_due       <= 1'b0;
      prefetch_valid <= 1'b0;
    end else begin
      write_due <= byte_step && stored;
      read_wait <= {read_wait[0], byte_step && (predicted != 4'(DIRECT_BRANCH))};
      read_due  <= read_wait[1];

      if (byte_step) begin
        write_branch    <= branch;
        write_entry     <= {in_erasure, in_byte};
        prefetch_valid  <= (predicted != 4'(DIRECT_BRANCH));
        prefetch_branch <= predicted;
        prefetch_slot   <= predicted_slot;
      end
    end
  end

  // POINTERS AND FILL
  logic [3:0] access_branch;
  logic [8:0] access_pointer;
  logic [8:0] wrap_pointer;
  logic [8:0] first_pointer;
  logic [1:0] write_slot;

  assign access_branch = write_due ? write_branch : prefetch_branch;

  always_comb begin
    access_pointer = '0;
    wrap_pointer   = '0;
    first_pointer  = '0;
    write_slot     = '0;
    for (int j = 0; j < DIRECT_BRANCH; j++) begin
      if (access_branch == 4'(j)) begin
        access_pointer = pointer[j];
      end
      if (write_branch == 4'(j)) begin
        wrap_pointer  = 9'(branch_base(j) + branch_length(j) - 1);
        first_pointer = 9'(branch_base(j));
        write_slot    = 2'(branch_slot(j));
      end
    end
  end

  logic pointer_clk;

  fec_clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (write_due | restart),
    .test_enable (test_mode),
    .gated_clk   (pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < DIRECT_BRANCH; j++) begin
        pointer[j] <= 9'(branch_base(j));
      end
      filled <= '0;
    end else if (restart) begin
      for (int j = 0; j < DIRECT_BRANCH; j++) begin
        pointer[j] <= 9'(branch_base(j));
      end
      filled <= '0;
    end else if (write_due) begin
      for (int j = 0; j < DIRECT_BRANCH; j++) begin
        if (write_branch == 4'(j)) begin
          if (access_pointer == wrap_pointer) begin
            pointer[j] <= first_pointer;
            filled[j]  <= 1'b1;
          end else begin
            pointer[j] <= access_pointer + 9'd1;
          end
        end
      end
    end
  end

  // MEMORY
  logic        memory_enable;
  logic [8:0]  memory_address;
  logic [31:0] memory_wdata;
  logic [31:0] memory_wmask;
  logic [31:0] memory_rdata;

  assign memory_enable  = write_due || read_due;
  assign memory_address = access_pointer;
  assign memory_wdata   = {5'b0, write_entry, write_entry, write_entry};
  assign memory_wmask   = 32'h1FF << (9 * write_slot);

  sram_512x32 u_memory (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (memory_enable),
    .write     (write_due),
    .addr      (memory_address),
    .wdata     (memory_wdata),
    .wmask     (memory_wmask),
    .rdata     (memory_rdata)
  );

  // OUTPUT
  logic [8:0] prefetched_entry;
  logic       prefetch_usable;

  assign prefetched_entry = memory_rdata[9 * prefetch_slot +: 9];
  assign prefetch_usable  = prefetch_valid && (prefetch_branch == branch) && current_filled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_byte    <= '0;
      out_erasure <= 1'b0;
    end else if (restart) begin
      out_byte    <= '0;
      out_erasure <= 1'b0;
    end else if (byte_step) begin
      if (branch == 4'(DIRECT_BRANCH)) begin
        out_byte    <= in_byte;
        out_erasure <= in_erasure;
      end else if (prefetch_usable) begin
        out_byte    <= prefetched_entry[7:0];
        out_erasure <= prefetched_entry[8];
      end else begin
        out_byte    <= 8'h00;
        out_erasure <= 1'b0;
      end
    end
  end

endmodule
