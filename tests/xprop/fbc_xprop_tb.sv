// Four-state reset test of the control outputs and gated registers, with clocks running and stopped

`timescale 1ns/1ps

module fbc_xprop_tb;

  localparam real CORE_HALF_NS = 0.5;
  localparam real APB_HALF_NS = 5.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_rst_n = 1'b1;
  logic core_clock_on = 1'b0;
  logic apb_clock_on = 1'b0;

  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic [24:0]  s_axis_tuser = '0;
  logic         s_axis_tready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_bready;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [255:0] rr_in_data = 'x;
  logic [22:0]  rr_in_tag = 'x;
  logic         rr_in_valid = 1'bx;
  logic [255:0] rr_out_data;
  logic [22:0]  rr_out_tag;
  logic         rr_out_valid;
  logic [15:0]  scan_out;

  fbc dut (
    .core_clk, .core_rst_n, .apb_clk, .apb_rst_n,
    .s_axis_tdata, .s_axis_tvalid, .s_axis_tlast, .s_axis_tuser, .s_axis_tready,
    .m_axi_awid, .m_axi_awaddr, .m_axi_awlen, .m_axi_awsize, .m_axi_awburst, .m_axi_awcache,
    .m_axi_awprot, .m_axi_awvalid, .m_axi_awready (1'b1),
    .m_axi_wdata, .m_axi_wstrb, .m_axi_wlast, .m_axi_wvalid, .m_axi_wready (1'b1),
    .m_axi_bid (4'd0), .m_axi_bresp (2'b00), .m_axi_bvalid (1'b0), .m_axi_bready,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_prdata, .apb_pready,
    .apb_pslverr,
    .rr_in_data, .rr_in_tag, .rr_in_valid, .rr_out_data, .rr_out_tag, .rr_out_valid,
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (16'd0), .scan_out
  );

  // Clocks that can be stopped low
  always #(CORE_HALF_NS) core_clk = core_clock_on ? ~core_clk : 1'b0;
  always #(APB_HALF_NS) apb_clk = apb_clock_on ? ~apb_clk : 1'b0;

  int errors = 0;

  // Gated registers and clock gate latches at each reset's end, generated from the RTL
  fbc_xprop_registers gated ();

  // Handshake outputs, gated by the synchronized resets
  task automatic expect_handshakes_low(string when);
    #0.1;
    if (s_axis_tready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0) begin
      $error("%s: tready %b awvalid %b wvalid %b bready %b, not all 0", when, s_axis_tready, m_axi_awvalid,
             m_axi_wvalid, m_axi_bready);
      errors++;
    end
  endtask

  task automatic expect_pready_low(string when);
    #0.1;
    if (apb_pready !== 1'b0) begin
      $error("%s: apb_pready %b, not 0", when, apb_pready);
      errors++;
    end
  endtask

  // Control outputs sampled at every falling core clock edge while watched
  logic watching = 1'b0;
  logic rr_known = 1'b0;
  logic [1:0] rr_history;
  int watched_cycles = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      watched_cycles++;
      if ($isunknown({s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_wlast, apb_pready,
                      apb_pslverr})) begin
        $error("unknown control output at %t: tready %b awvalid %b wvalid %b bready %b wlast %b pready %b pslverr %b",
               $realtime, s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_wlast, apb_pready,
               apb_pslverr);
        errors++;
      end
    end
  end

  // Read-return valid, two core cycles after the input is known
  always @(posedge core_clk) begin
    rr_history <= {rr_history[0], !$isunknown(rr_in_valid)};
  end

  always @(negedge core_clk) begin
    if (rr_known && rr_history[1] && $isunknown(rr_out_valid)) begin
      $error("rr_out_valid unknown two cycles after rr_in_valid was known, at %t", $realtime);
      errors++;
    end
  end

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_pwrite <= 1'b1;
    apb_pwdata <= data;
    apb_psel <= 1'b1;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(logic [11:0] address);
    @(posedge apb_clk);
    apb_paddr <= address;
    apb_psel <= 1'b1;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // One 8x8 block of sub-blocks, each pixel distinct
  task automatic send_block(int index);
    for (int beat = 0; beat < 16; beat++) begin
      @(posedge core_clk);
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= {4{index[7:0], beat[7:0], 16'h5a3c}} ^ {32'd0, 32'd1, 32'd2, 32'd3};
      s_axis_tuser <= {1'b0, index[23:0]};
      s_axis_tlast <= beat == 15;
      do @(posedge core_clk); while (s_axis_tready !== 1'b1);
      s_axis_tvalid <= 1'b0;
    end
  endtask

  task automatic run_core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  int write_beats = 0;

  always @(posedge core_clk) begin
    if (m_axi_wvalid === 1'b1) begin
      write_beats++;
    end
  end

  int gated_errors;

  initial begin
    // Registers start unknown, or this test shows nothing
    #1;
    if (!$isunknown(m_axi_wlast)) begin
      $error("wlast is known before any reset, so the simulation is not four-state");
      errors++;
    end

    // Reset asserted before any clock edge, with both clocks stopped
    #4;
    core_rst_n = 1'b0;
    expect_handshakes_low("core reset at power-up, clock stopped");
    apb_rst_n = 1'b0;
    expect_pready_low("APB reset at power-up, clock stopped");

    // Clocks run in reset, then the resets are released between edges
    #10;
    core_clock_on = 1'b1;
    apb_clock_on = 1'b1;
    #40.25;
    rr_in_valid = 1'b0;
    rr_in_data = '0;
    rr_in_tag = '0;
    rr_known = 1'b1;
    watching = 1'b1;
    #20;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // Traffic: enable, two blocks, status reads, read returns
    run_core_cycles(10);
    apb_write(12'h000, 32'd1);
    fork
      begin
        send_block(0);
        send_block(1);
      end
      begin
        apb_read(12'h004);
        apb_read(12'h028);
      end
      begin
        repeat (40) begin
          @(posedge core_clk);
          rr_in_valid <= $urandom_range(0, 1);
          rr_in_tag <= $urandom;
        end
      end
    join
    run_core_cycles(200);

    // Core reset with the clock stopped in mid-operation
    if (m_axi_bready !== 1'b1) begin
      $error("bready is %b before the core reset, so its fall can't be seen", m_axi_bready);
      errors++;
    end
    @(negedge core_clk);
    watching = 1'b0;
    rr_known = 1'b0;
    core_clock_on = 1'b0;
    #3;
    core_rst_n = 1'b0;
    expect_handshakes_low("core reset with the clock stopped");

    // APB reset with its clock stopped, and pready high before it on an APB-side address
    apb_paddr = 12'h000;
    @(negedge apb_clk);
    apb_clock_on = 1'b0;
    #3;
    if (apb_pready !== 1'b1) begin
      $error("apb_pready is %b before the APB reset, so its fall can't be seen", apb_pready);
      errors++;
    end
    apb_rst_n = 1'b0;
    expect_pready_low("APB reset with the clock stopped");
    #50;
    expect_handshakes_low("core reset held, clock stopped");
    expect_pready_low("APB reset held, clock stopped");

    // Clocks back in reset, release, and known outputs again
    core_clock_on = 1'b1;
    apb_clock_on = 1'b1;
    #30.25;
    watching = 1'b1;
    rr_known = 1'b1;
    #10;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    run_core_cycles(10);
    apb_read(12'h004);
    run_core_cycles(50);

    if (write_beats == 0) begin
      $error("the traffic wrote nothing");
      errors++;
    end
    if (watched_cycles < 300) begin
      $error("only %0d cycles were watched", watched_cycles);
      errors++;
    end
    gated.summarize(gated_errors);
    errors += gated_errors;
    if (errors == 0) begin
      $display("XPROP PASS after %0d watched cycles and %0d write beats", watched_cycles, write_beats);
    end else begin
      $error("XPROP FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
