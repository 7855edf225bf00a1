module tb_apb_master (
  input  logic        pclk,
  output logic [11:0] apb_addr,
  output logic        apb_sel,
  output logic        apb_enable,
  output logic        apb_write,
  output logic [31:0] apb_wdata,
  output logic [3:0]  apb_strb,
  output logic [2:0]  apb_prot,
  input  logic        apb_ready,
  input  logic [31:0] apb_rdata,
  input  logic        apb_slverr
);
  timeunit 1ns;
  timeprecision 1ps;

  int errors;
  bit busy;
  bit zero_wait;          // every transfer must complete without a wait state
  int wait_limit;
  int last_wait;
  int transfers;

  initial begin
    errors = 0;
    busy = 1'b0;
    zero_wait = 1'b1;
    wait_limit = 16;
    last_wait = 0;
    transfers = 0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    apb_strb = '0;
    apb_prot = '0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.1f ns APB: %s", $realtime, text);
  endfunction

  // IDLE BUS
  // Between transfers the bus carries noise, which the slave must ignore while apb_sel is low.
  task automatic release_later();
    fork
      begin
        @(negedge pclk);
        if (!busy) begin
          apb_sel = 1'b0;
          apb_enable = 1'b0;
          apb_write = 1'($urandom);
          apb_addr = 12'($urandom);
          apb_wdata = $urandom;
          apb_strb = 4'($urandom);
          apb_prot = 3'($urandom);
        end
      end
    join_none
  endtask

  // ONE TRANSFER
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [3:0] strb, output logic [31:0] rdata, output bit slverr);
    while (busy) begin
      @(negedge pclk);
    end
    busy = 1'b1;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = write ? wdata : $urandom;
    apb_strb = write ? strb : 4'h0;
    apb_prot = 3'($urandom);
    @(negedge pclk);
    apb_enable = 1'b1;
    last_wait = 0;
    while (apb_ready !== 1'b1 && last_wait < wait_limit) begin
      @(negedge pclk);
      last_wait++;
    end
    transfers++;
    if (apb_ready !== 1'b1) begin
      fail($sformatf("no apb_ready within %0d cycles at address %03h", wait_limit, addr));
      rdata = 'x;
      slverr = 1'b1;
    end else begin
      rdata = apb_rdata;
      slverr = apb_slverr;
      if (zero_wait && last_wait != 0) begin
        fail($sformatf("%0d wait states at address %03h", last_wait, addr));
      end
    end
    busy = 1'b0;
    release_later();
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    transfer(1'b1, addr, data, 4'hF, rdata, slverr);
    if (slverr) begin
      fail($sformatf("write of %08h to %03h has apb_slverr", data, addr));
    end
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    transfer(1'b0, addr, '0, 4'h0, data, slverr);
    if (slverr) begin
      fail($sformatf("read of %03h has apb_slverr", addr));
    end
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    read(addr, data);
    if ((data & mask) !== (want & mask)) begin
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, data, want, mask));
    end
  endtask

endmodule
