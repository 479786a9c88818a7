// One-read one-write register file, mapped to the kit macro of its size

module fbc_sram_1r1w #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 64,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  localparam logic [WIDTH-1:0] FULL_MASK = '1;

  // Clock gates
  // A macro pin that sees no edge changes nothing, and read data holds, so each clock pin runs
  // only in the cycles of its enable. Scan shift opens both.
  logic write_clk;
  logic read_clk;

  fbc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fbc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // A gate left open changes no output, so the bench would never see it.
`ifndef SYNTHESIS
  write_clock_shut: assert property (@(posedge write_clk) write_enable !== 1'b0 || scan_en !== 1'b0)
    else $error("%m: write clock rose with write_enable and scan_en low");
  read_clock_shut: assert property (@(posedge read_clk) read_enable !== 1'b0 || scan_en !== 1'b0)
    else $error("%m: read clock rose with read_enable and scan_en low");
`endif

  if (DEPTH == 64 && WIDTH == 64) begin : g_macro
    fakeregfile_64x64 u_macro (
      .wclk      (write_clk),
      .rclk      (read_clk),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_address),
      .raddr_in  (read_address),
      .wdata_in  (write_data),
      .wmask_in  (FULL_MASK),
      .rdata_out (read_data)
    );
  end else if (DEPTH == 32 && WIDTH == 46) begin : g_macro
    fakeregfile_32x46 u_macro (
      .wclk      (write_clk),
      .rclk      (read_clk),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_address),
      .raddr_in  (read_address),
      .wdata_in  (write_data),
      .wmask_in  (FULL_MASK),
      .rdata_out (read_data)
    );
  end else if (DEPTH == 128 && WIDTH == 64) begin : g_macro
    fakeregfile_128x64 u_macro (
      .wclk      (write_clk),
      .rclk      (read_clk),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_address),
      .raddr_in  (read_address),
      .wdata_in  (write_data),
      .wmask_in  (FULL_MASK),
      .rdata_out (read_data)
    );
  end

endmodule
