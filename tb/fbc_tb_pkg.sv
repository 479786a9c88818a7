// Testbench sizes, register map and random draws
package fbc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Vector limits
  localparam int PALETTE_ENTRIES = 24;
  localparam int MAX_STIM_BEATS = 40960;
  localparam int MAX_BLOCKS = MAX_STIM_BEATS / 16;
  localparam int MAX_WRITE_LINES = 49152;
  localparam int MAX_FRAMES = 192;

  // Register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_ERROR = 12'h008;
  localparam logic [11:0] REG_ERROR_COUNT = 12'h00C;
  localparam logic [11:0] REG_DATA_BASE_LO = 12'h010;
  localparam logic [11:0] REG_DATA_BASE_HI = 12'h014;
  localparam logic [11:0] REG_META_BASE_LO = 12'h018;
  localparam logic [11:0] REG_META_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_PALETTE_BASE_LO = 12'h020;
  localparam logic [11:0] REG_PALETTE_BASE_HI = 12'h024;
  localparam logic [11:0] REG_BLOCK_COUNT = 12'h028;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h02C;
  localparam logic [11:0] REG_PARAMS = 12'h030;
  localparam logic [11:0] REG_CODING = 12'h034;

  function automatic bit core_register(input logic [11:0] address);
    return address inside {REG_STATUS, REG_ERROR, REG_ERROR_COUNT, REG_BLOCK_COUNT, REG_FRAME_COUNT};
  endfunction

  // STATUS bits
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_GENERATION = 2;
  localparam int STATUS_AXI_ERROR = 3;

  // CODING values
  localparam logic [1:0] CODING_PALETTE_OFF = 2'd1;
  localparam logic [1:0] CODING_DELTA_OFF = 2'd2;

  // Our own xorshift draws give the same stalls in every simulator and are
  // untouched when a simulator reseeds its own generator.
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h2545_f491 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_state(input int seed, input int stream);
    logic [31:0] state;
    state = 32'h9e37_79b9 * (seed + 1) + 32'h85eb_ca6b * (stream + 1);
    repeat (4) state = next_random(state);
    return state;
  endfunction

endpackage
