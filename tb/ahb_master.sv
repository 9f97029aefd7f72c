`timescale 1ns/1ps

interface ahb_bus (input logic hclk, input logic hresetn);
  logic        hsel = 0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
endinterface

package ahb_master_pkg;

  import bench_report_pkg::*;

  localparam real DRIVE_DELAY = 0.5;
  localparam int HANG_LIMIT = 200;
  localparam int CORE_ACCESS_LIMIT = 12;      // data-phase cycles

  // The bench calls these from many places, and class tasks keep the
  // simulator from inlining a copy of the bus protocol at every call.
  class ahb_master;

    virtual ahb_bus bus;

    function new(virtual ahb_bus bus);
      this.bus = bus;
    endfunction

    // Starts the address phase at once, so the caller must be just after an
    // hclk edge. Returns just after the edge that ends the data phase. An
    // hresetn seen low at an edge aborts the transfer.
    task transfer(input bit write, input bit [15:0] address, input bit [2:0] size,
                  input bit [31:0] wdata, output bit [31:0] rdata, output bit error,
                  output int cycles, output bit aborted);
      rdata = '0;
      error = 0;
      cycles = 0;
      aborted = 0;

      // ADDRESS PHASE
      bus.hsel = 1;
      bus.htrans = 2'b10;
      bus.haddr = address;
      bus.hwrite = write;
      bus.hsize = size;
      @(posedge bus.hclk);
      if (!bus.hresetn) aborted = 1;
      if (!bus.hreadyout && !aborted)
        bench_fail($sformatf("AHB address phase at 0x%04h met hreadyout low", address));
      #(DRIVE_DELAY);
      bus.hsel = 0;
      bus.htrans = 2'b00;
      bus.haddr = 16'($urandom);
      bus.hwrite = 1'($urandom);
      bus.hsize = 3'($urandom);
      bus.hwdata = wdata;
      if (aborted) return;

      // DATA PHASE
      forever begin
        @(posedge bus.hclk);
        cycles++;
        if (!bus.hresetn) begin
          aborted = 1;
          break;
        end
        if (bus.hreadyout) begin
          rdata = bus.hrdata;
          if (bus.hresp != error)
            bench_fail($sformatf("AHB response at 0x%04h is not a proper OKAY or two-cycle ERROR", address));
          break;
        end
        if (error)
          bench_fail($sformatf("AHB ERROR at 0x%04h lasted more than two cycles", address));
        error = bus.hresp;
        if (cycles > HANG_LIMIT)
          bench_fail($sformatf("AHB transfer at 0x%04h never completed", address));
        if (cycles == 1) begin
          #(DRIVE_DELAY);
          bus.hwdata = ~wdata;
        end
      end
      #(DRIVE_DELAY);
    endtask

    task access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                output bit [31:0] rdata, output bit error, output int cycles, input bit [2:0] size = 3'd2);
      bit aborted;
      @(posedge bus.hclk);
      #(DRIVE_DELAY);
      transfer(write, address, size, wdata, rdata, error, cycles, aborted);
      if (aborted) bench_fail($sformatf("AHB transfer at 0x%04h cut by hresetn", address));
    endtask

    // ID and BRIDGE_STATUS live on hclk and answer in exactly two cycles.
    function void check_access_time(bit [15:0] address, int cycles);
      if (address == 16'h0000 || address == 16'h0004)
        bench_check(cycles == 2, $sformatf("access to 0x%04h took %0d data-phase cycles, expected 2",
                                           address, cycles));
      else
        bench_check(cycles >= 2 && cycles <= CORE_ACCESS_LIMIT,
                    $sformatf("access to 0x%04h took %0d data-phase cycles", address, cycles));
    endfunction

    task read_register(input bit [15:0] address, output bit [31:0] value);
      bit error;
      int cycles;
      access(0, address, '0, value, error, cycles);
      bench_check(!error, $sformatf("read of 0x%04h answered ERROR", address));
      check_access_time(address, cycles);
    endtask

    task write_register(input bit [15:0] address, input bit [31:0] value);
      bit [31:0] unused;
      bit error;
      int cycles;
      access(1, address, value, unused, error, cycles);
      bench_check(!error, $sformatf("write of 0x%04h answered ERROR", address));
      check_access_time(address, cycles);
    endtask

    task expect_register(bit [15:0] address, bit [31:0] mask, bit [31:0] expected);
      bit [31:0] value;
      read_register(address, value);
      bench_check((value & mask) == (expected & mask),
                  $sformatf("register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                            address, value, expected, mask));
    endtask

    task expect_error(bit write, bit [15:0] address, bit [2:0] size);
      bit [31:0] unused;
      bit error;
      int cycles;
      access(write, address, 32'hDEAD_BEEF, unused, error, cycles, size);
      bench_check(error, $sformatf("%s of 0x%04h size %0d was not answered ERROR",
                                   write ? "write" : "read", address, size));
      bench_check(cycles <= CORE_ACCESS_LIMIT, $sformatf("ERROR for 0x%04h took %0d cycles", address, cycles));
    endtask

  endclass

endpackage
