// APB3 master for register accesses
module fbc_tb_apb_master
  import fbc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic [11:0] paddr = '0,
  output logic        psel = 1'b0,
  output logic        penable = 1'b0,
  output logic        pwrite = 1'b0,
  output logic [31:0] pwdata = '0,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 64;

  // Inputs change this long after the APB clock edge, outside any race with it
  localparam real DRIVE_DELAY_NS = 1.0;

  int accesses = 0;
  int last_waits = 0;

  task automatic fail(input string message);
    $display("%0t: apb: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    forever #1;
  endtask

  // Access phase until pready, starting right after a clock edge
  task automatic finish_access(output logic [31:0] read_data, output logic error);
    int waits;
    waits = 0;
    forever begin
      @(posedge clk);
      if (pready === 1'b1) break;
      if (pready !== 1'b0) fail($sformatf("pready unknown at %h", paddr));
      waits++;
      if (waits > TIMEOUT_CYCLES) fail($sformatf("no pready at %h after %0d cycles", paddr, waits));
    end
    read_data = prdata;
    error = pslverr;
    last_waits = waits;
    accesses++;
    #(DRIVE_DELAY_NS);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic access(input logic is_write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    paddr = address;
    pwrite = is_write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    penable = 1'b1;
    finish_access(read_data, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic error;
    access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) fail($sformatf("write %h to %h: pslverr %b", data, address, error));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0) fail($sformatf("read of %h: pslverr %b", address, error));
    if ($isunknown(data)) fail($sformatf("read of %h: data %h unknown", address, data));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string name);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h): expected %h under mask %h, read %h", name, address, expected, mask, data));
  endtask

  // An access tried in reset and held in its setup phase until the reset
  // ends, so that it starts in the first cycle after it
  task automatic access_through_reset(input logic is_write, input logic [11:0] address, input logic [31:0] data,
                                      output logic [31:0] read_data, output logic error);
    wait (rst_n === 1'b0);
    paddr = address;
    pwrite = is_write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b1;
    forever begin
      @(posedge clk);
      if (rst_n === 1'b1) break;
      if (pready !== 1'b0) fail("pready not low in APB reset");
      #(DRIVE_DELAY_NS);
      penable = 1'b0;
    end
    #(DRIVE_DELAY_NS);
    penable = 1'b1;
    finish_access(read_data, error);
  endtask

endmodule
