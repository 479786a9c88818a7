// Self-checking top-level testbench of fbc
module fbc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fbc_tb_pkg::*;

  // Clocks and resets
  real  period_ns = 1.0;
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  // Pixel stream
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic         s_axis_tlast;
  logic [24:0]  s_axis_tuser;

  // Write master
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  // Registers
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Read returns
  logic [255:0] rr_in_data;
  logic [22:0]  rr_in_tag;
  logic         rr_in_valid;
  logic [255:0] rr_out_data;
  logic [22:0]  rr_out_tag;
  logic         rr_out_valid;

  // Test
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  fbc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .rr_in_data    (rr_in_data),
    .rr_in_tag     (rr_in_tag),
    .rr_in_valid   (rr_in_valid),
    .rr_out_data   (rr_out_data),
    .rr_out_tag    (rr_out_tag),
    .rr_out_valid  (rr_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  fbc_tb_stream stream (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tuser  (s_axis_tuser),
    .tready (s_axis_tready)
  );

  fbc_tb_axi_slave fabric (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awcache (m_axi_awcache),
    .awprot  (m_axi_awprot),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  fbc_tb_apb_master apb (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .paddr   (apb_paddr),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  fbc_tb_read_return display (
    .clk       (core_clk),
    .in_data   (rr_in_data),
    .in_tag    (rr_in_tag),
    .in_valid  (rr_in_valid),
    .out_data  (rr_out_data),
    .out_tag   (rr_out_tag),
    .out_valid (rr_out_valid)
  );

  string        test_name = "workload";
  int           seed = 1;
  string        case_dir = "";
  logic [119:0] frame_bases [0:MAX_FRAMES-1];
  logic [1:0]   frame_coding [0:MAX_FRAMES-1];
  logic         enable = 1'b0;
  longint       core_cycle = 0;
  longint       watchdog_cycles = 200000;
  bit           reset_checks = 0;
  int           core_reset_cycles = 0;
  int           apb_reset_cycles = 0;
  int           frame_end_w_hold = 0;

  localparam real APB_PERIOD_NS = 10.0;

  task automatic fail(input string message);
    $display("%0t: %s", $realtime, message);
    $display("  stream %0d of %0d beats, AW %0d of %0d, W %0d of %0d, B %0d", stream.accepted, stream.beats,
             fabric.aw_count, fabric.headers, fabric.w_count, fabric.write_beats, fabric.b_done);
    $display("BENCH FAIL");
    $finish;

    // The run ends only after this time step, so the caller is held here to
    // keep it from reaching BENCH PASS first
    forever #1;
  endtask

  // Watchdog
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_cycle > watchdog_cycles) fail($sformatf("watchdog after %0d core cycles", core_cycle));
  end

  // No handshake output may be high while its domain is in reset
  task automatic check_core_gated(input string when);
    if (s_axis_tready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0)
      fail($sformatf("%s: tready %b awvalid %b wvalid %b bready %b", when, s_axis_tready, m_axi_awvalid,
                     m_axi_wvalid, m_axi_bready));
  endtask

  always @(posedge core_clk) begin
    if (reset_checks && core_rst_n === 1'b0) begin
      check_core_gated("core reset");
      core_reset_cycles++;
    end
  end

  always @(negedge core_rst_n) begin
    if (reset_checks) begin
      #0.01;
      check_core_gated("core_rst_n just fell");
    end
  end

  always @(posedge apb_clk) begin
    if (reset_checks && apb_rst_n === 1'b0) begin
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b in APB reset", apb_pready));
      apb_reset_cycles++;
    end
  end

  always @(negedge apb_rst_n) begin
    if (reset_checks) begin
      #0.01;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready %b just after apb_rst_n fell", apb_pready));
    end
  end

  // Write channel stall at every frame end, when asked
  always @(posedge core_clk) begin
    if (frame_end_w_hold > 0 && core_rst_n && s_axis_tvalid && s_axis_tready && s_axis_tlast && s_axis_tuser[24])
      fabric.hold_w(frame_end_w_hold);
  end

  // Crossing times of the interface specification, as bounds in ns at the periods of the run
  localparam int CROSS_ENABLE = 0;
  localparam int CROSS_COMMIT = 1;
  localparam int CROSS_SERVE = 2;
  localparam int CROSS_ACCESS = 3;
  localparam int CROSS_CORE_DOWN = 4;
  localparam int CROSS_RESET_END = 5;
  localparam int CROSS_CORE_UP = 6;
  localparam int CROSS_CORE_UP_NO_COMMIT = 7;
  localparam int CROSS_STREAM_UP = 8;
  localparam int CROSS_STREAM_UP_NO_COMMIT = 9;
  localparam int CROSS_BREADY_UP = 10;
  localparam int CROSS_APB_UP = 11;
  localparam int CROSSINGS = 12;

  string crossing_name [CROSSINGS];
  real   crossing_low [CROSSINGS];
  real   crossing_high [CROSSINGS];
  int    crossing_count [CROSSINGS];
  real   crossing_least [CROSSINGS];
  real   crossing_most [CROSSINGS];

  task automatic bound(input int crossing, input string name, input real low, input real high);
    crossing_name[crossing] = name;
    crossing_low[crossing] = low;
    crossing_high[crossing] = high;
    crossing_count[crossing] = 0;
  endtask

  task automatic set_crossing_bounds();
    real core;
    real apb;
    core = period_ns;
    apb = APB_PERIOD_NS;
    bound(CROSS_ENABLE, "CTRL.enable to s_axis_tready", 2 * core, 3 * core);
    bound(CROSS_COMMIT, "CTRL.commit to a frame start that takes it", core, 2 * core);
    bound(CROSS_SERVE, "access phase to the core's sampling edge", 2 * core, 3 * core);
    bound(CROSS_ACCESS, "access phase to completion", (4.0 + $floor(2 * core / apb)) * apb,
          (3.0 + $ceil(3 * core / apb)) * apb);
    bound(CROSS_CORE_DOWN, "core_rst_n fall to the APB side's view", apb, 2 * apb);
    bound(CROSS_RESET_END, "core_rst_n rise to the APB side's view", apb + core, 2 * apb + 2 * core);
    bound(CROSS_CORE_UP, "APB side's view of the reset end to the last refused access", 4 * apb, 4 * apb);
    bound(CROSS_CORE_UP_NO_COMMIT, "the same with no commit since the APB reset", 3 * apb, 3 * apb);
    bound(CROSS_STREAM_UP, "APB side's view of the reset end to s_axis_tready", 2 * apb + 3 * core,
          2 * apb + 4 * core);
    bound(CROSS_STREAM_UP_NO_COMMIT, "the same with no commit since the APB reset", apb + 3 * core,
          apb + 4 * core);
    bound(CROSS_BREADY_UP, "core_rst_n rise to m_axi_bready", core, 2 * core);
    bound(CROSS_APB_UP, "apb_rst_n rise to the first access that can complete", 2 * apb, 3 * apb);
  endtask

  // Delays are exact in simulation, so 1 ps covers only the rounding of the times
  task automatic measure(input int crossing, input real delay);
    if (delay < crossing_low[crossing] - 0.001 || delay > crossing_high[crossing] + 0.001)
      fail($sformatf("%s took %0.3f ns, outside %0.3f to %0.3f ns", crossing_name[crossing], delay,
                     crossing_low[crossing], crossing_high[crossing]));
    if (crossing_count[crossing] == 0 || delay < crossing_least[crossing]) crossing_least[crossing] = delay;
    if (crossing_count[crossing] == 0 || delay > crossing_most[crossing]) crossing_most[crossing] = delay;
    crossing_count[crossing]++;
  endtask

  task automatic report_crossings();
    for (int c = 0; c < CROSSINGS; c++)
      if (crossing_count[c] > 0)
        $display("crossing %s: %0d measured, %0.3f to %0.3f ns, bound %0.3f to %0.3f ns", crossing_name[c],
                 crossing_count[c], crossing_least[c], crossing_most[c], crossing_low[c], crossing_high[c]);
  endtask

  // The rows that run through the commit offer after a core reset hold while three core_clk
  // cycles fit into one apb_clk cycle, as at the functional periods
  function automatic bit release_rows_apply();
    return 3.0 * period_ns < APB_PERIOD_NS;
  endfunction

  // Port events
  realtime tready_change = -1.0;
  realtime tready_rise = -1.0;
  realtime bready_rise = -1.0;
  realtime pslverr_rise = -1.0;
  realtime apb_reset_rise = -1.0;
  realtime core_reset_fall = -1.0;
  realtime core_reset_rise = -1.0;
  bit      core_reset_alone = 0;
  bit      release_with_commit = 0;

  always @(posedge s_axis_tready or negedge s_axis_tready) tready_change = $realtime;
  always @(posedge s_axis_tready) tready_rise = $realtime;
  always @(posedge m_axi_bready) bready_rise = $realtime;
  always @(posedge apb_pslverr) pslverr_rise = $realtime;
  always @(posedge apb_rst_n) apb_reset_rise = test_mode === 1'b0 ? $realtime : -1.0;

  // APB transfers as seen at the ports, and what software has written to CTRL
  int          apb_up_edges = 0;
  logic        ctrl_enable = 1'b0;
  bit          commit_since_apb_reset = 0;
  logic [1:0]  shadow_coding = 2'd0;
  realtime     ctrl_write_time = -1.0;
  realtime     commit_write_time = -1.0;
  bit          access_open = 0;
  realtime     access_start;
  longint      access_start_cycle;
  int          access_waits;
  logic [11:0] access_address;
  realtime     last_access_start;
  longint      last_access_start_cycle;

  // A core-side access is refused until the APB side sees the core up after a reset alone. From
  // core_rst_n rising that is the APB side's view of the reset end and then the offer.
  task automatic check_after_release(input realtime start, input bit error);
    int  crossing;
    real since;
    if (!core_reset_alone || core_reset_rise < core_reset_fall || start < core_reset_rise) return;
    if (!release_with_commit && commit_write_time > core_reset_rise) return;
    if (!release_rows_apply()) return;
    crossing = release_with_commit ? CROSS_CORE_UP : CROSS_CORE_UP_NO_COMMIT;
    since = start - core_reset_rise;
    if (error && since > crossing_high[CROSS_RESET_END] + crossing_high[crossing] + 0.001)
      fail($sformatf("core-side access %0.3f ns after core_rst_n rose still refused", since));
    if (!error && since <= crossing_low[CROSS_RESET_END] + crossing_low[crossing])
      fail($sformatf("core-side access %0.3f ns after core_rst_n rose not refused", since));
  endtask

  task automatic access_complete(input bit error);
    bit  core_side;
    real since_apb_reset;
    last_access_start = access_start;
    last_access_start_cycle = access_start_cycle;
    core_side = core_register(access_address);
    if (test_mode !== 1'b0) return;
    if (!core_side && apb_pwrite === 1'b1 && access_address == REG_CODING) shadow_coding = apb_pwdata[1:0];
    if (!core_side && apb_pwrite === 1'b1 && access_address == REG_CTRL) begin
      ctrl_enable = apb_pwdata[0];
      ctrl_write_time = $realtime;
      if (apb_pwdata[1] === 1'b1) begin
        commit_since_apb_reset = 1;
        commit_write_time = $realtime;
      end
    end

    // Access phase started in the first two cycles after an APB reset
    since_apb_reset = access_start - apb_reset_rise;
    if (apb_reset_rise >= 0.0 && since_apb_reset <= 2 * APB_PERIOD_NS) begin
      if (!core_side) measure(CROSS_APB_UP, $realtime - apb_reset_rise);
      return;
    end

    if (!core_side) begin
      if (access_waits != 0 || error) fail($sformatf("APB-side access to %h: %0d waits, pslverr %b", access_address,
                                                      access_waits, error));
    end else begin
      if (!error) measure(CROSS_ACCESS, access_waits * APB_PERIOD_NS);
      check_after_release(access_start, error);
    end
  endtask

  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      apb_up_edges = 0;
      ctrl_enable = 1'b0;
      commit_since_apb_reset = 0;
      shadow_coding = 2'd0;
      access_open = 0;
    end else begin
      if (apb_up_edges < 1000) apb_up_edges++;
      if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
        if (!access_open) begin
          access_open = 1;
          access_start = $realtime;
          access_start_cycle = stream.cycle;
          access_waits = 0;
          access_address = apb_paddr;
        end
        if (apb_pready === 1'b1) begin
          access_open = 0;
          access_complete(apb_pslverr === 1'b1);
        end else begin
          access_waits++;
        end
      end else begin
        access_open = 0;
      end
    end
  end

  // Ports coming back after a core reset. A reset of the core alone has the APB side out of
  // reset throughout and the reset synchronizers in use. The first rise of s_axis_tready is kept
  // for the sweeps, which know when the APB side saw the reset end.
  realtime release_ready_time = -1.0;

  task automatic watch_release();
    realtime rise;
    int      crossing;
    real     since;
    rise = core_reset_rise;
    release_ready_time = -1.0;
    for (int edges = 0; edges < 4 && m_axi_bready !== 1'b1 && core_rst_n === 1'b1; edges++) @(posedge core_clk);
    if (core_rst_n !== 1'b1) return;
    if (m_axi_bready !== 1'b1 || bready_rise < rise) fail("m_axi_bready did not rise after core_rst_n");
    measure(CROSS_BREADY_UP, bready_rise - rise);

    // s_axis_tready, when enable was set before the release
    if (!core_reset_alone || ctrl_enable !== 1'b1 || !release_rows_apply()) return;
    // A commit written after the release can still be offered, so the wait takes the longer bound
    crossing = release_with_commit ? CROSS_STREAM_UP : CROSS_STREAM_UP_NO_COMMIT;
    while ($realtime - rise <= crossing_high[CROSS_RESET_END] + crossing_high[CROSS_STREAM_UP] + period_ns
           && s_axis_tready !== 1'b1 && core_rst_n === 1'b1 && ctrl_enable === 1'b1)
      @(posedge core_clk);
    if (core_rst_n !== 1'b1 || ctrl_enable !== 1'b1) return;
    if (s_axis_tready !== 1'b1 || tready_rise < rise)
      fail($sformatf("s_axis_tready still low %0.3f ns after core_rst_n rose", $realtime - rise));
    release_ready_time = tready_rise;

    // A commit written after the release can move the offer when none was made before
    if (!release_with_commit && commit_write_time > rise) return;
    since = tready_rise - rise;
    if (since <= crossing_low[CROSS_RESET_END] + crossing_low[crossing]
        || since > crossing_high[CROSS_RESET_END] + crossing_high[crossing] + 0.001)
      fail($sformatf("s_axis_tready rose %0.3f ns after core_rst_n", since));
  endtask

  always @(negedge core_rst_n) begin
    core_reset_fall = $realtime;
    core_reset_alone = test_mode === 1'b0 && apb_up_edges >= 3;
  end

  initial forever begin
    @(posedge core_rst_n);
    core_reset_rise = $realtime;
    release_with_commit = commit_since_apb_reset;
    if (test_mode !== 1'b0 || apb_up_edges < 3) core_reset_alone = 0;
    if (test_mode === 1'b0) watch_release();
  end

  // Phase of apb_clk: from its rising edge to the next rising edge of core_clk
  real apb_stretch_ns = 0.0;
  real apb_half_ns = APB_PERIOD_NS / 2.0;

  task automatic apb_phase(output real phase);
    realtime edge_time;
    @(posedge apb_clk);
    edge_time = $realtime;
    @(posedge core_clk);
    phase = $realtime - edge_time;
  endtask

  // Moves the apb_clk edges later by stretching one low phase, which only slows the clock
  task automatic set_apb_phase(input real fraction);
    real phase;
    real shift;
    apb_phase(phase);
    shift = phase - fraction * period_ns;
    if (shift < 0.0) shift += period_ns;
    apb_stretch_ns = shift;
    repeat (2) @(posedge apb_clk);
    apb_phase(phase);
    if (phase < fraction * period_ns - 0.002 || phase > fraction * period_ns + 0.002)
      fail($sformatf("apb_clk phase %0.3f ns, asked for %0.3f", phase, fraction * period_ns));
  endtask

  // A time that is not within 5% of a core_clk period of a rising edge, which is at odd half periods
  function automatic realtime clear_of_core_edge(input realtime when);
    real offset;
    offset = when - $floor(when / period_ns) * period_ns - period_ns / 2.0;
    if (offset > -0.05 * period_ns && offset < 0.05 * period_ns) return when + 0.1 * period_ns;
    return when;
  endfunction

  // Case files
  logic [123:0] frame_lines [0:MAX_FRAMES-1];

  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    stream.load(case_dir);
    fabric.load(case_dir);
    for (int f = 0; f < MAX_FRAMES; f++) frame_lines[f] = '1;
    $readmemh({case_dir, "/config.hex"}, frame_lines);
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_bases[f] = frame_lines[f][119:0];
      frame_coding[f] = frame_lines[f][121:120];
    end
    for (int f = 0; f < stream.frames; f++)
      if ($isunknown(frame_lines[f]) || frame_lines[f][123:122] != 2'd0 || frame_bases[f][7:0] != 8'd0
          || frame_bases[f][42:40] != 3'd0 || frame_bases[f][87:80] != 8'd0)
        fail($sformatf("%s/config.hex missing or bad for frame %0d", case_dir, f));
    $display("case %s: %0d blocks in %0d frames, %0d bursts, %0d beats", name, stream.blocks, stream.frames,
             fabric.headers, fabric.write_beats);
  endtask

  // Resets
  task automatic power_on();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    repeat (2) @(posedge apb_clk);
    reset_checks = 1;
    repeat (2) @(posedge apb_clk);
    #2.9;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fabric.checking = 1;
    repeat (6) @(posedge apb_clk);
  endtask

  // Asserted off the clock edge, released on a falling edge
  task automatic assert_core_reset();
    @(posedge core_clk);
    #(0.37 * period_ns);
    core_rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic core_reset(input int cycles);
    assert_core_reset();
    repeat (cycles) @(posedge core_clk);
    release_core_reset();
  endtask

  // Registers
  task automatic set_enable(input logic value);
    enable = value;
    apb.write(REG_CTRL, {31'd0, value});
  endtask

  task automatic write_base_set(input logic [119:0] bases);
    logic [39:0] data_base;
    logic [39:0] meta_base;
    logic [39:0] palette_base;
    {palette_base, meta_base, data_base} = bases;
    apb.write(REG_DATA_BASE_LO, data_base[31:0]);
    apb.write(REG_DATA_BASE_HI, {24'd0, data_base[39:32]});
    apb.write(REG_META_BASE_LO, meta_base[31:0]);
    apb.write(REG_META_BASE_HI, {24'd0, meta_base[39:32]});
    apb.write(REG_PALETTE_BASE_LO, palette_base[31:0]);
    apb.write(REG_PALETTE_BASE_HI, {24'd0, palette_base[39:32]});
  endtask

  task automatic write_coding(input logic [1:0] value);
    apb.write(REG_CODING, {30'd0, value});
  endtask

  // The shadow CODING is written only when it differs, so the cases without a restriction make
  // the same APB accesses as in release 1.2
  task automatic write_bases(input int frame);
    write_base_set(frame_bases[frame]);
    if (frame_coding[frame] !== shadow_coding) write_coding(frame_coding[frame]);
  endtask

  function automatic bit new_set(input int frame);
    return frame_bases[frame] != frame_bases[frame - 1] || frame_coding[frame] != frame_coding[frame - 1];
  endfunction

  task automatic commit();
    apb.write(REG_CTRL, {30'd0, 1'b1, enable});
  endtask

  task automatic read_status(output logic [31:0] status);
    apb.read(REG_STATUS, status);
  endtask

  // A commit must not be ignored. The stream is held before every frame
  // start, so the pending mark has crossed into the core long before the
  // next frame can take it.
  task automatic check_commit_pending();
    apb.expect_read(REG_CTRL, 32'h2, 32'h2, "CTRL.commit after a commit");
    repeat (4) @(posedge apb_clk);
  endtask

  // The last commit was taken at a frame start
  task automatic wait_commit_taken();
    logic [31:0] ctrl;
    apb.read(REG_CTRL, ctrl);
    while (ctrl[1]) begin
      repeat (4) @(posedge apb_clk);
      apb.read(REG_CTRL, ctrl);
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    read_status(status);
    for (int tries = 0; !status[STATUS_IDLE]; tries++) begin
      if (tries > 400) fail("STATUS.idle never rose");
      read_status(status);
    end
  endtask

  // A core-side read that ends with an error shows that the APB side sees the core in reset
  task automatic wait_core_down();
    logic [31:0] status;
    logic        error;
    apb.access(1'b0, REG_STATUS, 32'd0, status, error);
    for (int tries = 0; error !== 1'b1; tries++) begin
      if (tries > 8) fail("STATUS reads never ended with an error in core reset");
      apb.access(1'b0, REG_STATUS, 32'd0, status, error);
    end
  endtask

  // STATUS.idle must read 0 from a frame's last beat until the ranker has cleared the table,
  // while the next frame's first beat is offered. The core samples the register in the cycle
  // that ends at the third core_clk edge after the first edge of the access phase. A read counts
  // when that cycle starts no earlier than the edge that takes the last beat and ends before
  // the edge at which the input raises tready for the first beat, one cycle before it takes it.
  int frame_end_reads = 0;

  // At the functional core_clk period only one read fits into a stall. When aimed, the read
  // after the first frame end starts so that the core samples it 5 cycles before the end of a
  // stall as long as the one before, once the last blocks have drained, and later reads 15.
  task automatic watch_frame_ends(input bit aimed);
    logic [31:0] status;
    int          boundary;
    longint      starts [$];
    logic [31:0] values [$];
    longint      last_taken;
    longint      first_taken;
    longint      stall;
    realtime     aim;
    int          counted;
    if (stream.gap_percent != 0) fail("frame ends are watched only with the stream offering every beat");
    stall = 0;
    for (int f = 1; f < stream.frames; f++) begin
      boundary = stream.frame_first[f];
      starts.delete();
      values.delete();
      while (stream.accepted < boundary) @(posedge core_clk);
      last_taken = stream.accept_cycle[boundary - 1];
      if (aimed && stall > 0) begin
        aim = (last_taken - 0.5 + stall - (f == 2 ? 5 : 15)) * period_ns;
        @(posedge apb_clk);
        while ($realtime + 4 * APB_PERIOD_NS + 3 * period_ns <= aim) @(posedge apb_clk);
      end
      while (stream.accepted == boundary) begin
        read_status(status);
        starts.push_back(last_access_start_cycle);
        values.push_back(status);
      end
      first_taken = stream.accept_cycle[boundary];
      stall = first_taken - last_taken;
      counted = 0;
      foreach (starts[i]) begin
        if (starts[i] + 2 >= last_taken && starts[i] + 4 <= first_taken) begin
          counted++;
          if (values[i][STATUS_IDLE] !== 1'b0)
            fail($sformatf("STATUS %h reads idle during the stall at the end of frame %0d", values[i], f - 1));
        end
      end
      $display("%0t: end of frame %0d, next frame taken %0d core cycles after it, STATUS sampled %0d cycles after it",
               $realtime, f - 1, stall, starts.size() > 0 ? starts[0] + 3 - last_taken : -1);
      if (counted == 0) fail($sformatf("no STATUS read fell into the stall at the end of frame %0d", f - 1));
      frame_end_reads += counted;
    end
  endtask

  task automatic commit_first_frame();
    write_bases(0);
    enable = 1'b1;
    commit();
    check_commit_pending();
  endtask

  // Stream every frame, committing each frame's bases before it starts
  task automatic run_frames();
    stream.hold_at = stream.frames > 1 ? stream.frame_first[1] : MAX_STIM_BEATS;
    stream.running = 1;
    for (int f = 1; f < stream.frames; f++) begin
      if (new_set(f)) begin
        wait_commit_taken();
        write_bases(f);
        commit();
        check_commit_pending();
      end
      stream.hold_at = f + 1 < stream.frames ? stream.frame_first[f + 1] : MAX_STIM_BEATS;
    end
  endtask

  task automatic wait_complete();
    longint start;
    start = core_cycle;
    while (!(stream.accepted == stream.beats && fabric.complete())) begin
      @(posedge core_clk);
      if (core_cycle - start > 100000) fail("case did not complete");
    end
    repeat (64) @(posedge core_clk);
    if (!fabric.complete()) fail("writes after the end of the case");
    $display("%0t: case complete, %0d bursts and %0d beats checked", $realtime, fabric.headers,
             fabric.write_beats);
  endtask

  task automatic wait_accepted(input int beats);
    while (stream.accepted < beats) @(posedge core_clk);
  endtask

  task automatic check_counts(input int blocks, input int frames);
    apb.expect_read(REG_BLOCK_COUNT, blocks, 32'hffff_ffff, "BLOCK_COUNT");
    apb.expect_read(REG_FRAME_COUNT, frames, 32'hffff_ffff, "FRAME_COUNT");
  endtask

  // A stop leaves whole blocks, all written
  task automatic check_stopped(input string when);
    int accepted;
    repeat (50) @(posedge core_clk);
    wait_idle();
    accepted = stream.accepted;
    repeat (200) @(posedge core_clk);
    if (stream.accepted != accepted) fail($sformatf("%s: blocks still accepted after the stop", when));
    if (accepted % 16 != 0) fail($sformatf("%s: stopped inside a block after %0d beats", when, accepted));
    if (accepted == stream.beats) fail($sformatf("%s: the stop came after the whole case", when));
    if (!fabric.at_block_boundary() || fabric.meta_writes_seen() != accepted / 16)
      fail($sformatf("%s: %0d blocks accepted, %0d metadata writes, boundary %0d", when, accepted / 16,
                     fabric.meta_writes_seen(), fabric.at_block_boundary()));
    $display("%0t: %s: stopped after %0d blocks, all written", $realtime, when, accepted / 16);
  endtask

  // Cycles per block where blocks complete, at their metadata beats. The window
  // starts at the 100th block of the frame, once the buffers between the input
  // and the write channel are in steady state, so they cannot hide a slow writer.
  localparam int TIMED_SKIP = 100;
  localparam int TIMED_BLOCKS = 1000;

  function automatic real completed_block_cycles(input int frame);
    int first;
    first = stream.frame_first[frame] / 16 + TIMED_SKIP;
    return real'(fabric.meta_cycle[first + TIMED_BLOCKS] - fabric.meta_cycle[first]) / real'(TIMED_BLOCKS);
  endfunction

  // Sustained workload and throughput
  task automatic test_workload();
    real block_cycles;
    real raw_block_cycles;
    load_case("workload");
    if (stream.frames != 3 || stream.frame_first[1] - stream.frame_first[0] <= 16 * (TIMED_SKIP + TIMED_BLOCKS)
        || stream.frame_first[2] - stream.frame_first[1] <= 16 * (TIMED_SKIP + TIMED_BLOCKS))
      fail($sformatf("workload needs three frames, the first two of more than %0d blocks", TIMED_SKIP + TIMED_BLOCKS));
    display.valid_percent = 30;
    power_on();
    commit_first_frame();
    run_frames();
    wait_complete();
    if (fabric.meta_beats != stream.blocks)
      fail($sformatf("%0d metadata beats timed for %0d blocks", fabric.meta_beats, stream.blocks));
    $display("FIGURE input_block_cycles %0.3f", stream.frame_block_cycles(0));
    $display("FIGURE input_raw_block_cycles %0.3f", stream.frame_block_cycles(1));
    block_cycles = completed_block_cycles(0);
    raw_block_cycles = completed_block_cycles(1);
    $display("FIGURE block_cycles %0.3f", block_cycles);
    $display("FIGURE raw_block_cycles %0.3f", raw_block_cycles);
    if (block_cycles > 16.0) fail($sformatf("block_cycles %0.3f above 16", block_cycles));
    if (raw_block_cycles > 17.0) fail($sformatf("raw_block_cycles %0.3f above 17", raw_block_cycles));
  endtask

  // One case with random gaps and back-pressure
  task automatic test_stream(input string name, input int gap, input int aw_stall, input int w_stall,
                             input int b_delay, input int w_hold);
    load_case(name);
    stream.gap_percent = gap;
    fabric.aw_stall_percent = aw_stall;
    fabric.w_stall_percent = w_stall;
    fabric.b_delay_max = b_delay;
    frame_end_w_hold = w_hold;
    display.valid_percent = 25;
    power_on();
    commit_first_frame();
    run_frames();
    wait_complete();
  endtask

  // A stream whose frames share their bases, with STATUS read through every frame end
  task automatic test_frame_ends(input string name, input int b_delay);
    load_case(name);
    for (int f = 1; f < stream.frames; f++)
      if (frame_bases[f] != frame_bases[0]) fail($sformatf("%s changes its bases", name));
    fabric.b_delay_max = b_delay;
    display.valid_percent = 25;
    power_on();
    commit_first_frame();
    stream.running = 1;
    watch_frame_ends(1'b0);
    wait_complete();
    if (frame_end_reads < stream.frames - 1)
      fail($sformatf("%0d STATUS reads during frame-end stalls, %0d frame ends", frame_end_reads,
                     stream.frames - 1));
    $display("%0t: %0d STATUS reads during frame-end stalls", $realtime, frame_end_reads);
  endtask

  // Core reset alone: mid-traffic, after a clean stop, with new bases
  // committed in reset, and through read returns
  task automatic test_core_reset();
    logic [39:0]  data_base;
    logic [119:0] pending_set;
    logic [119:0] reset_set;
    load_case("small");
    stream.gap_percent = 10;
    fabric.aw_stall_percent = 20;
    fabric.w_stall_percent = 20;
    fabric.b_delay_max = 4;
    display.valid_percent = 60;
    power_on();
    commit_first_frame();

    // The first block takes the committed set, and only the data base of
    // another set is then written, with no commit. Every reset below must
    // bring back the committed set, not that data base nor zero bases.
    stream.hold_at = 16;
    stream.running = 1;
    wait_commit_taken();
    data_base = ~frame_bases[0][39:0] & 40'hff_ffff_ff00;
    apb.write(REG_DATA_BASE_LO, data_base[31:0]);
    apb.write(REG_DATA_BASE_HI, {24'd0, data_base[39:32]});
    apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL after the set was taken");
    $display("%0t: committed set taken, data base %h written to the shadow set alone", $realtime, data_base);
    stream.hold_at = MAX_STIM_BEATS;

    // Mid-traffic, with blocks in the input and bursts on the fabric
    wait_accepted(16 * 3 + 5);
    while (fabric.aw_count < 2) @(posedge core_clk);
    core_reset(12);
    $display("%0t: core reset in mid-traffic done", $realtime);
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, 1);

    // Clean stop in mid-traffic, then core reset
    set_enable(1'b0);
    wait_idle();
    core_reset(6);
    stream.gap_percent = 30;
    set_enable(1'b1);
    wait_accepted(5);
    set_enable(1'b0);
    check_stopped("enable cleared");
    assert_core_reset();
    set_enable(1'b1);
    release_core_reset();
    $display("%0t: core reset after a clean stop done", $realtime);
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, 1);
    apb.expect_read(REG_STATUS, 32'h1, 32'h3d, "STATUS after the small case");

    // New bases committed in reset over a commit still pending. The pending
    // set, the new set and the set in use differ in every register, so a write
    // that uses any register of the wrong set fails its compare.
    pending_set = ~frame_bases[0] & {40'hff_ffff_ff00, 40'hff_ffff_fff8, 40'hff_ffff_ff00};
    reset_set = frame_bases[0] ^ {40'h5a_a55a_a500, 40'h5a_a55a_a5a8, 40'h5a_a55a_a500};
    set_enable(1'b0);
    wait_idle();
    write_base_set(pending_set);
    commit();
    check_commit_pending();

    // Commit in reset, once the APB side sees the core down
    assert_core_reset();
    wait_core_down();
    write_base_set(reset_set);
    commit();
    apb.expect_read(REG_CTRL, 32'h2, 32'h3, "CTRL after a commit in core reset");
    fabric.rebase(frame_bases[0], reset_set);
    set_enable(1'b1);
    release_core_reset();
    $display("%0t: bases %h committed in core reset", $realtime, reset_set);

    wait_complete();
    wait_idle();
    check_counts(stream.blocks, 1);
    apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL after the new set was taken");
    if (core_reset_cycles < 30) fail("too few cycles checked in core reset");
    if (display.returns_out < 100) fail("too few read returns checked");
  endtask

  // APB reset alone in mid-traffic
  task automatic test_apb_reset();
    logic [31:0] data;
    logic        error;
    bit          access_done;
    load_case("small");
    stream.gap_percent = 10;
    fabric.aw_stall_percent = 20;
    fabric.w_stall_percent = 20;
    fabric.b_delay_max = 4;
    display.valid_percent = 40;
    power_on();
    commit_first_frame();
    stream.running = 1;
    wait_accepted(16 + 3);

    access_done = 0;
    fork
      begin
        apb.access_through_reset(1'b0, REG_CTRL, 32'd0, data, error);
        access_done = 1;
      end
      begin
        repeat (2) @(posedge apb_clk);
        #3.1;
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        #4.3;
        apb_rst_n = 1'b1;
      end
    join
    if (!access_done || error !== 1'b0 || data !== 32'd0)
      fail($sformatf("first access after APB reset: CTRL %h pslverr %b, expected 0 and 0", data, error));
    enable = 1'b0;
    $display("%0t: APB reset done, first access read CTRL %h after %0d waits", $realtime, data,
             apb.last_waits);

    check_stopped("APB reset");
    apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after APB reset");
    apb.expect_read(REG_DATA_BASE_LO, 32'h0, 32'hffff_ffff, "DATA_BASE_LO after APB reset");
    apb.expect_read(REG_DATA_BASE_HI, 32'h0, 32'hffff_ffff, "DATA_BASE_HI after APB reset");
    apb.expect_read(REG_META_BASE_LO, 32'h0, 32'hffff_ffff, "META_BASE_LO after APB reset");
    apb.expect_read(REG_META_BASE_HI, 32'h0, 32'hffff_ffff, "META_BASE_HI after APB reset");
    apb.expect_read(REG_PALETTE_BASE_LO, 32'h0, 32'hffff_ffff, "PALETTE_BASE_LO after APB reset");
    apb.expect_read(REG_PALETTE_BASE_HI, 32'h0, 32'hffff_ffff, "PALETTE_BASE_HI after APB reset");

    // The core kept its bases, so the rest of the frame lands where the model says
    set_enable(1'b1);
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, 1);

    // The APB reset left zero bases committed, which a core reset offers again
    set_enable(1'b0);
    wait_idle();
    fabric.rebase(frame_bases[0], '0);
    assert_core_reset();
    set_enable(1'b1);
    release_core_reset();
    wait_complete();
    if (apb_reset_cycles < 4) fail("too few cycles checked in APB reset");
  endtask

  // Base commits at the moment a frame takes them
  localparam int SHADOW_STEPS = 7;
  localparam int BACK_TO_BACK_STEPS = 6;
  localparam int APB_RESET_STEPS = 7;
  localparam int RACE_STEPS = 16;
  localparam int RACE_PHASES = 5;

  task automatic write_base_register(input int frame, input int register);
    logic [39:0] base;
    logic [11:0] address [0:5];
    address = '{REG_DATA_BASE_LO, REG_DATA_BASE_HI, REG_META_BASE_LO, REG_META_BASE_HI, REG_PALETTE_BASE_LO,
                REG_PALETTE_BASE_HI};
    base = frame_bases[frame][40 * (register / 2) +: 40];
    apb.write(address[register], register % 2 == 0 ? base[31:0] : {24'd0, base[39:32]});
  endtask

  // Commit the frame's set once the frame before has taken its own, and let
  // the stream run up to the frame's first beat
  task automatic commit_next(input int frame);
    wait_commit_taken();
    write_bases(frame);
    commit();
    check_commit_pending();
    wait_accepted(stream.frame_first[frame]);
  endtask

  task automatic release_frame(input int frame);
    stream.hold_at = frame + 1 < stream.frames ? stream.frame_first[frame + 1] : MAX_STIM_BEATS;
  endtask

  function automatic int first_burst(input int frame);
    return fabric.frame_first_burst(stream.frame_first[frame] / 16);
  endfunction

  function automatic int last_burst(input int frame);
    return fabric.frame_first_burst(stream.frame_first[frame + 1] / 16) - 1;
  endfunction

  task automatic test_commit();
    int           frame;
    int           release_delays [0:BACK_TO_BACK_STEPS-1];
    int           release_cycles [0:APB_RESET_STEPS-1];
    int           chosen [0:APB_RESET_STEPS-1];
    int           commit_offsets [0:RACE_STEPS-1];
    int           race_chosen [0:RACE_STEPS-1];
    real          race_phases [0:RACE_PHASES-1];
    real          release_lead;
    realtime      reset_time;
    realtime      release_time;
    logic [119:0] previous_set;
    string        which;
    load_case("commits");
    if (stream.frames < 1 + SHADOW_STEPS + BACK_TO_BACK_STEPS + APB_RESET_STEPS + 2 * RACE_STEPS * RACE_PHASES)
      fail("commits needs more frames");
    display.valid_percent = 20;
    power_on();
    commit_first_frame();
    stream.hold_at = stream.frame_first[1];
    stream.running = 1;
    frame = 1;

    // Shadow writes of the next set while the committed set waits for the
    // frame start: the data base, then each register alone. The frame starts
    // right after the write and must land at the committed set.
    for (int step = 0; step < SHADOW_STEPS; step++) begin
      commit_next(frame);
      if (step == 0) begin
        write_base_register(frame + 1, 0);
        write_base_register(frame + 1, 1);
      end else begin
        write_base_register(frame + 1, step - 1);
      end
      release_frame(frame);
      frame++;
    end
    $display("%0t: frames 1 to %0d started after shadow writes", $realtime, frame - 1);

    // The next set written to all six registers back to back, from before
    // the stream is released until the frame's first write is on AW, so that
    // the frame start falls inside base register writes
    release_delays = '{20, 26, 27, 28, 29, 35};
    for (int step = 0; step < BACK_TO_BACK_STEPS; step++) begin
      int      burst;
      int      writes;
      realtime start_time;
      realtime loads [$];
      realtime nearest;
      commit_next(frame);
      burst = first_burst(frame);
      writes = 0;
      loads.delete();
      fork
        while (fabric.aw_count <= burst) begin
          write_base_register(frame + 1, writes % 6);
          writes++;

          // The register loads at the edge that ends the access phase
          loads.push_back($realtime - apb.DRIVE_DELAY_NS);
        end
        begin
          repeat (release_delays[step]) @(posedge core_clk);
          @(negedge core_clk);
          release_frame(frame);
          wait_accepted(stream.frame_first[frame] + 1);
          start_time = $realtime;
        end
      join
      nearest = 1.0e6;
      foreach (loads[i])
        if ((loads[i] > start_time ? loads[i] - start_time : start_time - loads[i]) < nearest)
          nearest = loads[i] > start_time ? loads[i] - start_time : start_time - loads[i];
      if (nearest > 15.0)
        fail($sformatf("frame %0d did not start among base register writes", frame));
      $display("%0t: frame %0d started among %0d base register writes, %0.1f ns from the nearest load",
               $realtime, frame, writes, nearest);
      frame++;
    end

    // An APB reset with a commit pending, at offsets around the frame start.
    // The reset drops the commit and enable, so the frame takes the committed
    // set only if it starts before the core sees them fall, and else the set of
    // the frame before. Either way it must use one whole set.
    release_cycles = '{0, 6, 9, 10, 11, 13, 24};
    previous_set = frame_bases[frame - 1];
    for (int step = 0; step < APB_RESET_STEPS; step++) begin
      commit_next(frame);
      fabric.expect_either(first_burst(frame), last_burst(frame), frame_bases[frame], previous_set);
      fork
        begin
          @(posedge apb_clk);
          #3.1;
          apb_rst_n = 1'b0;
          reset_time = $realtime;
          repeat (4) @(posedge apb_clk);
          #4.3;
          apb_rst_n = 1'b1;
        end
        begin
          @(posedge apb_clk);
          repeat (release_cycles[step]) @(posedge core_clk);
          @(negedge core_clk);
          release_frame(frame);
          release_time = $realtime;
        end
      join
      enable = 1'b0;
      apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after APB reset");
      set_enable(1'b1);
      while (fabric.chosen_other < 0) @(posedge core_clk);
      chosen[step] = fabric.chosen_other;
      release_lead = (release_time - reset_time) / period_ns;
      which = chosen[step] != 0 ? "previous" : "committed";
      $display("%0t: frame %0d, stream released %0.1f core cycles after apb_rst_n fell, written at the %s set",
               $realtime, frame, release_lead, which);
      if (chosen[step] == 0) previous_set = frame_bases[frame];
      frame++;
    end
    if (chosen[0] != 0 || chosen[APB_RESET_STEPS - 1] != 1)
      fail("the earliest frame start must take the committed set and the latest the previous one");

    // A commit loaded from 12 core cycles before the stream is released to 20
    // after it, with the whole set already in the shadow registers. Frames now
    // come in pairs that share a set, and the second frame of a pair has no
    // commit of its own, so it must take a commit that the first one missed.
    // The sweep runs at five phases of apb_clk against core_clk.
    commit_offsets = '{-12, -8, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 6, 10, 20};
    race_phases = '{0.03, 0.25, 0.5, 0.75, 0.97};
    for (int phase = 0; phase < RACE_PHASES; phase++) begin
      real earliest_taken;
      real latest_missed;
      set_apb_phase(race_phases[phase]);
      earliest_taken = 1.0e6;
      latest_missed = -1.0e6;
      for (int step = 0; step < RACE_STEPS; step++) begin
        realtime anchor;
        realtime commit_time;
        longint  release_cycle;
        int      taken_after;
        real     first_beat_delay;

        // The core must take the first beat at once, so wait out the frame end
        wait_accepted(stream.frame_first[frame]);
        wait_idle();
        apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL before a commit at the frame start");
        write_bases(frame);
        fabric.expect_either(first_burst(frame), last_burst(frame), frame_bases[frame], previous_set);

        // CTRL takes no wait state, so the commit loads at the third APB edge from the anchor
        @(posedge apb_clk);
        anchor = $realtime;
        #(apb.DRIVE_DELAY_NS);
        fork
          begin
            commit();
            commit_time = $realtime - apb.DRIVE_DELAY_NS;
          end
          begin
            realtime release_wait;
            release_wait = anchor + 3.0 * APB_PERIOD_NS - commit_offsets[step] * period_ns - $realtime;
            if (release_wait < 0) fail("the commit sweep needs a shorter core_clk period");
            #(release_wait);
            @(negedge core_clk);
            release_frame(frame);
            release_time = $realtime;
            release_cycle = stream.cycle;
          end
        join
        if (commit_time - anchor > 3.0 * APB_PERIOD_NS + 0.001)
          fail($sformatf("CTRL write at %0t took a wait state", commit_time));
        wait_accepted(stream.frame_first[frame] + 1);
        taken_after = int'(stream.accept_cycle[stream.frame_first[frame]] - release_cycle);
        if (taken_after != 2)
          fail($sformatf("first beat of frame %0d taken %0d cycles after the release, expected 2", frame,
                         taken_after));

        // Set chosen by the palette record, then the pending mark
        while (fabric.chosen_other < 0) @(posedge core_clk);
        race_chosen[step] = fabric.chosen_other;
        first_beat_delay = release_time + (real'(taken_after) - 0.5) * period_ns - commit_time;
        which = race_chosen[step] != 0 ? "previous" : "new";
        $display("%0t: frame %0d, first beat taken %0.2f ns after the commit loaded, written at the %s set",
                 $realtime, frame, first_beat_delay, which);
        if (race_chosen[step] != 0 && first_beat_delay > latest_missed) latest_missed = first_beat_delay;
        if (race_chosen[step] == 0 && first_beat_delay < earliest_taken) earliest_taken = first_beat_delay;
        repeat (4) @(posedge apb_clk);
        if (race_chosen[step] != 0)
          apb.expect_read(REG_CTRL, 32'h3, 32'hffff_ffff, "CTRL.commit after a frame that kept the set before");
        else
          apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL.commit after a frame that took the new set");

        // Second frame of the pair, at the new set either way
        release_frame(frame + 1);
        while (fabric.aw_count <= first_burst(frame + 1)) @(posedge core_clk);
        repeat (4) @(posedge apb_clk);
        apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL.commit after the second frame of a pair started");
        previous_set = frame_bases[frame + 1];
        frame += 2;
      end
      if (race_chosen[0] != 0 || race_chosen[RACE_STEPS - 1] != 1)
        fail("the earliest commit must give the new set and the latest the previous one");

      // Every frame start that took the commit came later than every one that missed it, and the
      // two nearest are one core_clk cycle apart, which pins the crossing to that edge
      if (earliest_taken <= latest_missed || earliest_taken - latest_missed > period_ns + 0.001)
        fail($sformatf("commit taken from %0.3f ns and missed up to %0.3f ns after the write", earliest_taken,
                       latest_missed));
      measure(CROSS_COMMIT, earliest_taken);
      $display("%0t: apb_clk phase %0.2f of a core cycle, a frame start takes the commit from %0.3f ns after it",
               $realtime, race_phases[phase], earliest_taken);
    end

    wait_complete();
    wait_idle();
    check_counts(stream.blocks, stream.frames);
    if (apb_reset_cycles < 4 * APB_RESET_STEPS) fail("too few cycles checked in APB reset");
  endtask

  // Crossing times at both ends of their bounds, and commits around the end of a core reset
  localparam int SWEEP_PHASES = 5;
  localparam int SERVE_OFFSETS = 6;
  localparam int RELEASE_GROUPS = 3;
  localparam int READ_EDGES = 4;
  localparam int COMMIT_EDGES = 6;

  // Releases of a core reset, each at a phase of apb_clk against core_clk and a time before the
  // next apb_clk edge. The first puts the APB side's view of the reset end latest, the second
  // earliest.
  real release_phases [0:RELEASE_GROUPS-1];
  real release_gaps [0:RELEASE_GROUPS-1];
  real reset_end_delay [0:RELEASE_GROUPS-1];

  logic [119:0] sweep_base;
  int           sweep_sets = 0;
  logic [119:0] set_in_use;
  logic [119:0] expected_set;

  // Sets that differ from each other in every base register
  function automatic logic [119:0] sweep_set(input int number);
    logic [39:0] data_change;
    logic [39:0] meta_change;
    data_change = (40'(number) << 32) | (40'(number) << 8);
    meta_change = (40'(number) << 32) | (40'(number) << 3);
    return sweep_base ^ {data_change, meta_change, data_change};
  endfunction

  // A STATUS read until the core answers, once the APB side sees it up
  task automatic wait_core_up();
    logic [31:0] status;
    logic        error;
    apb.access(1'b0, REG_STATUS, 32'd0, status, error);
    for (int tries = 0; error !== 1'b0; tries++) begin
      if (tries > 20) fail("STATUS reads still refused after a core reset");
      apb.access(1'b0, REG_STATUS, 32'd0, status, error);
    end
  endtask

  // Release core_rst_n on the first falling core_clk edge that leaves at most the given time to
  // the next apb_clk edge
  task automatic release_before_apb_edge(input real gap);
    @(posedge apb_clk);
    #(APB_PERIOD_NS - gap);
    release_core_reset();
  endtask

  // The last time with one outcome and the first with the other, from resets at one phase. They
  // must be one apb_clk cycle apart, which pins the edge between them.
  task automatic pin_edge(input string what, input real last_before, input real first_after);
    if (first_after <= last_before || first_after - last_before > APB_PERIOD_NS + 0.001)
      fail($sformatf("%s: last at %0.3f ns and first after at %0.3f ns", what, last_before, first_after));
  endtask

  // APB resets released across one apb_clk cycle, each with a CTRL read held through it
  task automatic apb_reset_sweep();
    real         releases [0:SWEEP_PHASES-1];
    logic [31:0] data;
    logic        error;
    releases = '{0.06, 0.27, 0.48, 0.69, 0.94};
    foreach (releases[i]) begin
      fork
        apb.access_through_reset(1'b0, REG_CTRL, 32'd0, data, error);
        begin
          @(posedge apb_clk);
          #(0.3 * APB_PERIOD_NS);
          apb_rst_n = 1'b0;
          repeat (2) @(posedge apb_clk);
          #(releases[i] * APB_PERIOD_NS);
          apb_rst_n = 1'b1;
        end
      join
      if (error !== 1'b0 || data !== 32'd0) fail($sformatf("CTRL after an APB reset: %h, pslverr %b", data, error));
    end
  endtask

  // A block released around the first edge of a STATUS read's access phase, and CTRL.enable
  // toggled between blocks, at five phases of apb_clk against core_clk
  task automatic serve_and_enable_sweep();
    real         phases [0:SWEEP_PHASES-1];
    int          offsets [0:SERVE_OFFSETS-1];
    int          block;
    logic [31:0] status;
    real         taken_delay;
    real         first_idle;
    real         last_busy;
    phases = '{0.03, 0.25, 0.5, 0.75, 0.97};
    offsets = '{-2, -1, 0, 1, 2, 3};
    block = 1;
    stream.hold_at = 16;
    wait_accepted(16);
    foreach (phases[p]) begin
      set_apb_phase(phases[p]);
      first_idle = 1.0e6;
      last_busy = -1.0e6;
      foreach (offsets[o]) begin
        wait_idle();
        fork
          read_status(status);
          begin
            repeat (2) @(posedge apb_clk);
            #(APB_PERIOD_NS + offsets[o] * period_ns);
            @(negedge core_clk);
            stream.hold_at = 16 * (block + 1);
          end
        join
        wait_accepted(16 * block + 1);
        taken_delay = (stream.accept_cycle[16 * block] - 0.5) * period_ns - last_access_start;
        if (status[STATUS_IDLE] === 1'b1 && taken_delay < first_idle) first_idle = taken_delay;
        if (status[STATUS_IDLE] === 1'b0 && taken_delay > last_busy) last_busy = taken_delay;
        block++;
      end

      // The core samples in the cycle before the earliest first-beat edge that still reads idle
      if (first_idle <= last_busy || first_idle - last_busy > period_ns + 0.001)
        fail($sformatf("STATUS idle with the first beat from %0.3f ns, busy up to %0.3f ns", first_idle, last_busy));
      measure(CROSS_SERVE, first_idle);

      // Between blocks, with no beat offered, s_axis_tready follows the enable bit alone
      wait_idle();
      for (int value = 0; value < 2; value++) begin
        set_enable(1'(value));
        repeat (4) @(posedge core_clk);
        if (s_axis_tready !== 1'(value) || tready_change < ctrl_write_time)
          fail($sformatf("s_axis_tready %b after CTRL.enable was written %0d", s_axis_tready, value));
        measure(CROSS_ENABLE, tready_change - ctrl_write_time);
      end
    end
    stream.hold_at = MAX_STIM_BEATS;
  endtask

  // A CTRL.commit written at the given apb_clk edge after the release of a core reset, the
  // 0th being the last edge before it. With pending set, another set has been committed before
  // the reset and not taken. The first frame must be written at the new set or the previous one.
  task automatic commit_at_reset_end(input bit pending, input int commit_edge, input real gap, input int read_edge,
                                     output bit taken, output real commit_since, output real read_since,
                                     output bit refused, output real ready_since);
    logic [119:0] previous_set;
    logic [119:0] next_set;
    logic [31:0]  data;
    logic         error;
    realtime      commit_time;
    realtime      rise;
    int           edges_passed;
    string        pending_text;

    // Clean stop, and a set left pending when asked
    set_enable(1'b0);
    wait_idle();
    sweep_sets += 2;
    previous_set = set_in_use;
    pending_text = "none pending";
    if (pending) begin
      pending_text = "another pending";
      previous_set = sweep_set(sweep_sets - 1);
      write_base_set(previous_set);
      commit();
      check_commit_pending();
    end
    next_set = sweep_set(sweep_sets);
    assert_core_reset();
    write_base_set(next_set);
    set_enable(1'b1);
    fabric.rebase(expected_set, next_set);
    expected_set = next_set;
    fabric.expect_either(0, fabric.headers - 1, next_set, previous_set);

    @(posedge apb_clk);
    fork
      begin
        repeat (commit_edge) @(posedge apb_clk);
        commit();
        commit_time = $realtime - apb.DRIVE_DELAY_NS;
      end
      begin
        repeat (3) @(posedge apb_clk);
        #(APB_PERIOD_NS - gap);
        release_core_reset();
        rise = $realtime;
      end
    join

    // A STATUS read whose access phase starts at the given edge after the release
    edges_passed = commit_time > rise ? commit_edge : 0;
    repeat (read_edge - 3 - edges_passed) @(posedge apb_clk);
    apb.access(1'b0, REG_STATUS, 32'd0, data, error);
    read_since = last_access_start - rise;
    refused = error === 1'b1;

    // The commit written after the release does not move the offer, since one was made before
    wait_complete();
    if (release_ready_time < rise) fail("no rise of s_axis_tready seen after the core reset");
    ready_since = release_ready_time - rise;
    if (fabric.chosen_other < 0) fail("no palette record after the core reset");
    taken = fabric.chosen_other == 0;
    set_in_use = taken ? next_set : previous_set;
    expected_set = set_in_use;
    commit_since = commit_time - rise;
    apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL once the first frame after the reset took its set");
    $display("%0t: commit %0.2f ns after core_rst_n rose, %0s, written at the %0s set", $realtime, commit_since,
             pending_text, taken ? "new" : "previous");
  endtask

  // Commits at each apb_clk edge around the APB side's view of the reset end, with and without
  // another commit pending, in each release group. The edge at which commits stop being taken
  // as in reset pins that view, and the refused reads and s_axis_tready are timed from it.
  task automatic reset_end_sweep();
    bit  taken;
    real commit_since;
    real read_since;
    bit  refused;
    real ready_since;
    real last_refused;
    real first_served;
    real last_taken;
    real first_missed;
    real ready [$];
    for (int group = 0; group < RELEASE_GROUPS; group++) begin
      set_apb_phase(release_phases[group]);
      last_refused = -1.0e6;
      first_served = 1.0e6;
      ready.delete();
      for (int pending = 0; pending < 2; pending++) begin
        last_taken = -1.0e6;
        first_missed = 1.0e6;
        for (int commit_edge = 0; commit_edge < COMMIT_EDGES; commit_edge++) begin
          int read_edge;
          read_edge = commit_edge + 3 > 5 + commit_edge % 4 ? commit_edge + 3 : 5 + commit_edge % 4;
          commit_at_reset_end(pending == 1, commit_edge, release_gaps[group], read_edge, taken, commit_since,
                              read_since, refused, ready_since);
          if (taken && commit_since > last_taken) last_taken = commit_since;
          if (!taken && commit_since < first_missed) first_missed = commit_since;
          if (refused && read_since > last_refused) last_refused = read_since;
          if (!refused && read_since < first_served) first_served = read_since;
          ready.push_back(ready_since);
        end

        // A commit is taken as in reset up to the edge at which the APB side sees the reset end,
        // and at the next edge only if none was pending
        pin_edge("commits around the end of a core reset", last_taken, first_missed);
        reset_end_delay[group] = pending == 1 ? last_taken : last_taken - APB_PERIOD_NS;
        measure(CROSS_RESET_END, reset_end_delay[group]);
      end
      pin_edge("core-side reads after a core reset", last_refused, first_served);
      measure(CROSS_CORE_UP, last_refused - reset_end_delay[group]);
      foreach (ready[i]) measure(CROSS_STREAM_UP, ready[i] - reset_end_delay[group]);
    end
  endtask

  // Core resets alone with no commit since the APB reset, released as in the groups above.
  // core_rst_n falls while a STATUS read waits, at offsets across its first two apb_clk cycles,
  // and after the release a STATUS read starts its access phase at the fourth to seventh edge.
  task automatic core_reset_sweep();
    real         falls [0:RELEASE_GROUPS*READ_EDGES-1];
    logic [31:0] data;
    logic        error;
    realtime     fall;
    realtime     rise;
    real         since;
    real         last_refused;
    real         first_served;
    falls = '{0.03, 0.97, 0.4, 1.3, 0.2, 0.6, 1.05, 1.95, 0.8, 1.5, 1.7, 0.5};
    for (int group = 0; group < RELEASE_GROUPS; group++) begin
      set_apb_phase(release_phases[group]);
      last_refused = -1.0e6;
      first_served = 1.0e6;
      for (int read_edge = 4; read_edge < 4 + READ_EDGES; read_edge++) begin
        int step;
        step = group * READ_EDGES + read_edge - 4;
        fork
          apb.access(1'b0, REG_STATUS, 32'd0, data, error);
          begin
            repeat (3) @(posedge apb_clk);
            #(clear_of_core_edge($realtime + falls[step] * APB_PERIOD_NS) - $realtime);
            core_rst_n = 1'b0;
          end
        join
        fall = core_reset_fall;

        // Refused unless the core's answer has reached the APB side before the reset
        if (fall < last_access_start + APB_PERIOD_NS) begin
          if (error !== 1'b1 || pslverr_rise < fall)
            fail($sformatf("read not refused with core_rst_n falling %0.3f ns into its access phase",
                           fall - last_access_start));
          measure(CROSS_CORE_DOWN, pslverr_rise - fall);
        end else if (error !== 1'b0 || data[STATUS_IDLE] !== 1'b1) begin
          fail($sformatf("read refused or wrong (%h) with core_rst_n falling %0.3f ns into its access phase",
                         data, fall - last_access_start));
        end
        repeat (3) @(posedge apb_clk);

        release_before_apb_edge(release_gaps[group]);
        rise = $realtime;
        repeat (read_edge - 3) @(posedge apb_clk);
        apb.access(1'b0, REG_STATUS, 32'd0, data, error);
        since = last_access_start - rise;
        if (error === 1'b1 && since > last_refused) last_refused = since;
        if (error === 1'b0 && since < first_served) first_served = since;
        wait_core_up();
        if (release_ready_time < rise) fail("no rise of s_axis_tready seen after the core reset");
        measure(CROSS_STREAM_UP_NO_COMMIT, release_ready_time - rise - reset_end_delay[group]);
      end
      pin_edge("core-side reads after a core reset", last_refused, first_served);
      measure(CROSS_CORE_UP_NO_COMMIT, last_refused - reset_end_delay[group]);
    end
  endtask

  // CTRL = 0x3 completing at the given apb_clk edge after the release of a core reset, as the
  // power-on procedure writes it once the bases are in the shadow set, with no commit since the
  // APB reset and enable clear until then. Nothing is pending, so the commit is accepted at every
  // edge, and the enable written with it must not reach the input ahead of it: the first frame
  // is written at the new set, and CTRL.commit then reads 0.
  task automatic enable_commit_at_reset_end(input int commit_edge, input real gap);
    logic [119:0] next_set;
    realtime      commit_time;
    realtime      rise;

    // Clean stop, then an APB reset withdraws every commit
    set_enable(1'b0);
    wait_idle();
    stream.running = 0;
    @(posedge apb_clk);
    #(0.3 * APB_PERIOD_NS);
    apb_rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);
    #(0.4 * APB_PERIOD_NS);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    // Bases in the shadow set only, then a core reset with the first block offered throughout
    sweep_sets++;
    next_set = sweep_set(sweep_sets);
    write_base_set(next_set);
    fabric.rebase(expected_set, next_set);
    expected_set = next_set;
    assert_core_reset();
    stream.running = 1;
    enable = 1'b1;
    @(posedge apb_clk);
    fork
      begin
        repeat (commit_edge) @(posedge apb_clk);
        commit();
        commit_time = $realtime - apb.DRIVE_DELAY_NS;
      end
      begin
        repeat (3) @(posedge apb_clk);
        #(APB_PERIOD_NS - gap);
        release_core_reset();
        rise = $realtime;
      end
    join

    wait_complete();
    set_in_use = next_set;
    apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL once the first frame after the reset took the commit");
    $display("%0t: CTRL = 0x3 %0.2f ns after core_rst_n rose, none pending, written at the new set", $realtime,
             commit_time - rise);
  endtask

  // The power-on commit at each apb_clk edge from before the reset end until the core is seen up,
  // in each release group
  localparam int ENABLE_COMMIT_EDGES = 10;

  task automatic enable_commit_sweep();
    for (int group = 0; group < RELEASE_GROUPS; group++) begin
      set_apb_phase(release_phases[group]);
      for (int commit_edge = 0; commit_edge < ENABLE_COMMIT_EDGES; commit_edge++)
        enable_commit_at_reset_end(commit_edge, release_gaps[group]);
    end
  endtask

  task automatic test_crossings();
    release_phases = '{0.03, 0.97, 0.5};
    release_gaps = '{1.5 * period_ns, 2.0 * period_ns, 0.6 * APB_PERIOD_NS};
    load_case("counts");
    display.valid_percent = 20;
    fabric.b_delay_max = 2;
    power_on();
    apb_reset_sweep();

    // Frame 0 starts with the committed set, and its blocks then go one at a time
    commit_first_frame();
    stream.running = 1;
    serve_and_enable_sweep();

    // STATUS.idle through every frame end at the functional core_clk period
    watch_frame_ends(1'b1);
    wait_complete();
    $display("%0t: %0d STATUS reads during frame-end stalls", $realtime, frame_end_reads);

    // Commits around the end of a core reset, replaying the small case after each
    set_enable(1'b0);
    wait_idle();
    set_in_use = frame_bases[0];
    load_case("small");
    sweep_base = frame_bases[0];
    expected_set = frame_bases[0];
    reset_end_sweep();

    // An APB reset withdraws every commit, and the same releases then come without one
    set_enable(1'b0);
    wait_idle();
    stream.running = 0;
    @(posedge apb_clk);
    #(0.3 * APB_PERIOD_NS);
    apb_rst_n = 1'b0;
    repeat (2) @(posedge apb_clk);
    #(0.4 * APB_PERIOD_NS);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    set_enable(1'b1);
    core_reset_sweep();
    enable_commit_sweep();

    for (int c = 0; c < CROSSINGS; c++)
      if (c != CROSS_COMMIT && crossing_count[c] == 0) fail($sformatf("%s was not measured", crossing_name[c]));
  endtask

  // Register map, base commits, errors and accesses during core reset
  task automatic test_apb();
    logic [31:0] data;
    logic        error;
    logic [11:0] unmapped [0:8];
    logic [11:0] base_registers [0:5];
    logic [31:0] base_masks [0:5];
    logic [11:0] core_registers [0:4];
    int          errors;

    unmapped = '{12'h03c, 12'h038, 12'h040, 12'h0fc, 12'h100, 12'h410, 12'h800, 12'h804, 12'hffc};
    base_registers = '{REG_DATA_BASE_LO, REG_DATA_BASE_HI, REG_META_BASE_LO, REG_META_BASE_HI,
                       REG_PALETTE_BASE_LO, REG_PALETTE_BASE_HI};
    core_registers = '{REG_STATUS, REG_ERROR, REG_ERROR_COUNT, REG_BLOCK_COUNT, REG_FRAME_COUNT};
    base_masks = '{32'hffff_ff00, 32'h0000_00ff, 32'hffff_fff8, 32'h0000_00ff, 32'hffff_ff00, 32'h0000_00ff};
    load_case("basecommit");
    display.valid_percent = 20;
    power_on();

    // Reset values
    apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL");
    apb.expect_read(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS");
    apb.expect_read(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR");
    apb.expect_read(REG_ERROR_COUNT, 32'h0, 32'hffff_ffff, "ERROR_COUNT");
    for (int r = 0; r < 6; r++) apb.expect_read(base_registers[r], 32'h0, 32'hffff_ffff, "base");
    check_counts(0, 0);
    apb.expect_read(REG_PARAMS, PALETTE_ENTRIES, 32'hffff_ffff, "PARAMS");
    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING");

    // Writable bits, with the low base bits held at zero
    for (int r = 0; r < 6; r++) begin
      apb.write(base_registers[r], 32'hffff_ffff);
      apb.expect_read(base_registers[r], base_masks[r], 32'hffff_ffff, "base of all ones");
      apb.write(base_registers[r], 32'ha5a5_a5a5);
      apb.expect_read(base_registers[r], 32'ha5a5_a5a5 & base_masks[r], 32'hffff_ffff, "base of a5a5a5a5");
    end
    apb.write(REG_CTRL, 32'hffff_fffc);
    apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL held-zero bits");
    apb.write(REG_CODING, 32'hffff_ffff);
    apb.expect_read(REG_CODING, 32'h3, 32'hffff_ffff, "CODING of all ones");
    apb.write(REG_CODING, 32'ha5a5_a5a5);
    apb.expect_read(REG_CODING, 32'h1, 32'hffff_ffff, "CODING of a5a5a5a5");
    apb.write(REG_CODING, 32'h5a5a_5a5a);
    apb.expect_read(REG_CODING, 32'h2, 32'hffff_ffff, "CODING of 5a5a5a5a");
    apb.write(REG_CODING, 32'hffff_fffc);
    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING held-zero bits");

    // Read-only registers and unmapped addresses
    apb.write(REG_STATUS, 32'hffff_ffff);
    apb.write(REG_ERROR_COUNT, 32'hffff_ffff);
    apb.write(REG_BLOCK_COUNT, 32'hffff_ffff);
    apb.write(REG_FRAME_COUNT, 32'hffff_ffff);
    apb.write(REG_PARAMS, 32'hffff_ffff);
    apb.write(REG_ERROR, 32'hffff_ffff);
    apb.expect_read(REG_STATUS, 32'h1, 32'hffff_ffff, "STATUS after a write");
    apb.expect_read(REG_ERROR, 32'h0, 32'hffff_ffff, "ERROR after a write");
    apb.expect_read(REG_ERROR_COUNT, 32'h0, 32'hffff_ffff, "ERROR_COUNT after a write");
    apb.expect_read(REG_PARAMS, PALETTE_ENTRIES, 32'hffff_ffff, "PARAMS after a write");
    check_counts(0, 0);
    foreach (unmapped[i]) begin
      apb.write(unmapped[i], 32'hffff_ffff);
      apb.expect_read(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped address");
    end
    apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after unmapped writes");
    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING after unmapped writes");
    for (int r = 0; r < 6; r++)
      apb.expect_read(base_registers[r], 32'ha5a5_a5a5 & base_masks[r], 32'hffff_ffff, "base after unmapped writes");

    // Bases committed while a frame runs, error responses, and write
    // channel stalls at every frame end while the next frame starts
    fabric.aw_stall_percent = 10;
    fabric.w_stall_percent = 50;
    fabric.b_delay_max = 3;
    fabric.error_every = 7;
    frame_end_w_hold = 80;
    commit_first_frame();
    stream.hold_at = stream.frame_first[1];
    stream.running = 1;
    wait_commit_taken();
    write_bases(1);
    commit();
    apb.expect_read(REG_CTRL, 32'h3, 32'hffff_ffff, "CTRL with a commit pending");

    // Shadow writes and a second commit while one is pending must not take effect
    apb.write(REG_DATA_BASE_LO, 32'hdead_be00);
    apb.write(REG_META_BASE_HI, 32'h0000_00a5);
    commit();
    check_commit_pending();
    if (stream.accepted > stream.frame_first[1]) fail("second frame started before its bases were set");
    stream.hold_at = stream.frame_first[2];
    wait_commit_taken();
    write_bases(2);
    commit();
    check_commit_pending();
    stream.hold_at = MAX_STIM_BEATS;
    wait_complete();
    wait_idle();

    errors = fabric.error_responses;
    if (errors < 3) fail("too few error responses given");
    check_counts(stream.blocks, stream.frames);
    apb.expect_read(REG_ERROR_COUNT, errors, 32'hffff_ffff, "ERROR_COUNT after error responses");
    read_status(data);
    if (data[STATUS_AXI_ERROR] !== 1'b1 || data[STATUS_GENERATION] !== 1'((stream.frames - 1) % 2))
      fail($sformatf("STATUS %h after %0d frames with error responses", data, stream.frames));
    apb.expect_read(REG_ERROR, 32'h1, 32'hffff_ffff, "ERROR after error responses");
    apb.write(REG_ERROR, 32'h0);
    apb.expect_read(REG_STATUS, 32'h8, 32'h8, "STATUS.axi_error after writing 0");
    apb.write(REG_ERROR, 32'h1);
    apb.expect_read(REG_STATUS, 32'h0, 32'h18, "STATUS after clearing axi_error");
    apb.expect_read(REG_ERROR_COUNT, errors, 32'hffff_ffff, "ERROR_COUNT after clearing");
    fabric.error_every = 0;
    frame_end_w_hold = 0;
    $display("%0t: base commits and %0d error responses checked", $realtime, errors);

    // Clean stop, then commit the next case's bases with no frame to take them
    set_enable(1'b0);
    wait_idle();
    stream.running = 0;
    load_case("small");
    write_bases(0);
    commit();

    // Core reset while a core-side access waits; the access must still end
    fork
      apb.access(1'b0, REG_STATUS, 32'd0, data, error);
      begin
        @(posedge apb_clk);
        #1.3;
        core_rst_n = 1'b0;
      end
    join
    repeat (6) @(posedge apb_clk);

    // Core-side registers answer at once with an error while the core is in reset
    foreach (core_registers[i]) begin
      apb.access(1'b0, core_registers[i], 32'd0, data, error);
      if (error !== 1'b1 || apb.last_waits != 0 || data !== 32'd0)
        fail($sformatf("read of %h in core reset: pslverr %b, %0d waits, data %h", core_registers[i], error,
                       apb.last_waits, data));
    end
    apb.access(1'b1, REG_ERROR, 32'hffff_ffff, data, error);
    if (error !== 1'b1 || apb.last_waits != 0)
      fail($sformatf("write of ERROR in core reset: pslverr %b, %0d waits", error, apb.last_waits));
    apb.expect_read(REG_CTRL, 32'h0, 32'h1, "CTRL in core reset");
    write_bases(0);
    apb.expect_read(REG_DATA_BASE_LO, frame_bases[0][31:0], 32'hffff_ffff, "DATA_BASE_LO in core reset");
    apb.expect_read(REG_PALETTE_BASE_HI, {24'd0, frame_bases[0][119:112]}, 32'hffff_ffff,
                    "PALETTE_BASE_HI in core reset");
    set_enable(1'b1);

    // Misplaced tlast, first block in the first cycle after the reset
    stream.tlast_drop_block = 1;
    stream.tlast_extra_block = 3;
    stream.running = 1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, 1);
    apb.expect_read(REG_ERROR_COUNT, 32'h0, 32'hffff_ffff, "ERROR_COUNT after core reset");
    apb.expect_read(REG_STATUS, 32'h10, 32'h18, "STATUS.tlast_error");
    apb.write(REG_ERROR, 32'h2);
    apb.expect_read(REG_STATUS, 32'h0, 32'h18, "STATUS after clearing tlast_error");
  endtask

  // Read returns at every density, through a core reset
  task automatic test_read_return();
    display.valid_percent = 50;
    power_on();
    repeat (300) @(posedge core_clk);
    display.valid_percent = 100;
    repeat (200) @(posedge core_clk);
    display.valid_percent = 10;
    fork
      core_reset(30);
      repeat (40) @(posedge core_clk);
    join
    display.valid_percent = 70;
    repeat (100) @(posedge core_clk);

    // Both resets once more with the reset synchronizers bypassed
    test_mode = 1'b1;
    core_reset(8);
    @(posedge apb_clk);
    #3.1;
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    #4.3;
    apb_rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    test_mode = 1'b0;
    apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after resets in test mode");
    repeat (200) @(posedge core_clk);
    display.valid_percent = 0;
    repeat (20) @(posedge core_clk);
    if (display.returns_out != display.returns_in || display.returns_out < 500 || apb_reset_cycles < 3)
      fail($sformatf("%0d returns in, %0d checked out", display.returns_in, display.returns_out));
    $display("%0t: %0d read returns checked", $realtime, display.returns_out);
  endtask

  // Coding restriction

  // A further case in a run, from a core reset alone with the case's first set committed in the
  // reset. Its first beat is offered in the first cycle after the reset.
  task automatic restart(input string name);
    set_enable(1'b0);
    wait_idle();
    stream.running = 0;
    load_case(name);
    stream.hold_at = stream.frames > 1 ? stream.frame_first[1] : MAX_STIM_BEATS;
    assert_core_reset();
    wait_core_down();
    write_bases(0);
    commit();
    apb.expect_read(REG_CTRL, 32'h2, 32'h3, "CTRL after a commit in core reset");
    apb.expect_read(REG_CODING, {30'd0, frame_coding[0]}, 32'hffff_ffff, "CODING in core reset");
    set_enable(1'b1);
    stream.running = 1;
    release_core_reset();
    $display("%0t: case %s started after a core reset, CODING %0d", $realtime, name, frame_coding[0]);
  endtask

  task automatic coding_stream(input string name);
    restart(name);
    run_frames();
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, stream.frames);
    apb.expect_read(REG_CODING, {30'd0, frame_coding[stream.frames - 1]}, 32'hffff_ffff, "CODING after the case");
  endtask

  // Throughput under a restriction, timed where blocks complete as in the workload, over a
  // shorter window because every gate-level and mutant run repeats it
  localparam int CODING_TIMED_SKIP = 16;
  localparam int CODING_TIMED_BLOCKS = 64;

  function automatic real window_block_cycles(input int frame, input int skip, input int blocks);
    int first;
    first = stream.frame_first[frame] / 16 + skip;
    return real'(fabric.meta_cycle[first + blocks] - fabric.meta_cycle[first]) / real'(blocks);
  endfunction

  task automatic coding_throughput();
    real palette_off_cycles;
    real raw_cycles;
    coding_stream("coding_throughput");
    if (stream.frames != 3 || frame_coding[1] != CODING_PALETTE_OFF || frame_coding[2] != 2'd3
        || stream.frame_first[2] - stream.frame_first[1] <= 16 * (CODING_TIMED_SKIP + CODING_TIMED_BLOCKS)
        || stream.beats - stream.frame_first[2] <= 16 * (CODING_TIMED_SKIP + CODING_TIMED_BLOCKS))
      fail($sformatf("coding_throughput needs frames of more than %0d blocks under CODING 1 and 3",
                     CODING_TIMED_SKIP + CODING_TIMED_BLOCKS));
    if (fabric.meta_beats != stream.blocks)
      fail($sformatf("%0d metadata beats timed for %0d blocks", fabric.meta_beats, stream.blocks));
    palette_off_cycles = window_block_cycles(1, CODING_TIMED_SKIP, CODING_TIMED_BLOCKS);
    raw_cycles = window_block_cycles(2, CODING_TIMED_SKIP, CODING_TIMED_BLOCKS);
    $display("FIGURE coding_palette_off_block_cycles %0.3f", palette_off_cycles);
    $display("FIGURE coding_raw_block_cycles %0.3f", raw_cycles);
    if (palette_off_cycles > 16.0)
      fail($sformatf("coding_palette_off_block_cycles %0.3f above 16", palette_off_cycles));
    if (raw_cycles > 17.0) fail($sformatf("coding_raw_block_cycles %0.3f above 17", raw_cycles));
  endtask

  task automatic check_reset_case();
    if (stream.frames != 2 || frame_coding[0] != CODING_DELTA_OFF || frame_coding[1] != CODING_DELTA_OFF
        || frame_bases[1] != frame_bases[0])
      fail("coding_reset needs two frames of one set under delta_off");
    stream.hold_at = MAX_STIM_BEATS;
  endtask

  // The case runs under delta_off, committed once, and palette_off is then written to CODING with
  // no commit. A core reset in the second frame, with its bursts in flight, must bring the whole
  // case back under delta_off, the value committed last, while CODING reads palette_off from the
  // first APB cycle after the reset on.
  task automatic coding_core_reset();
    restart("coding_reset");
    check_reset_case();
    wait_commit_taken();
    write_coding(CODING_PALETTE_OFF);
    apb.expect_read(REG_CODING, {30'd0, CODING_PALETTE_OFF}, 32'hffff_ffff, "CODING written without a commit");

    wait_accepted(stream.frame_first[1] + 16 * 5 + 5);
    while (fabric.aw_count < first_burst(1) + 4) @(posedge core_clk);
    assert_core_reset();
    repeat (12) @(posedge core_clk);
    release_core_reset();
    apb.expect_read(REG_CODING, {30'd0, CODING_PALETTE_OFF}, 32'hffff_ffff,
                    "CODING in the first APB cycle after a core reset");
    $display("%0t: core reset in the second frame under delta_off done", $realtime);

    wait_complete();
    wait_idle();
    check_counts(stream.blocks, stream.frames);
    apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL once the committed set was taken again");
    apb.expect_read(REG_CODING, {30'd0, CODING_PALETTE_OFF}, 32'hffff_ffff, "CODING after the case");
  endtask

  // The case runs under delta_off, committed once, and the APB side is reset in the first frame
  // with a CODING read held through the reset, which must read 0. The core keeps its value, so the
  // rest of the first frame and the second, which starts with no commit, come out under delta_off
  // at the kept bases. A core reset then finds no commit since the APB reset and returns the
  // core's own CODING to 0, so the small case must come out at zero bases with its delta blocks.
  task automatic coding_apb_reset();
    logic [31:0] data;
    logic        error;
    bit          access_done;
    restart("coding_reset");
    check_reset_case();
    wait_accepted(16 * 5 + 3);

    access_done = 0;
    fork
      begin
        apb.access_through_reset(1'b0, REG_CODING, 32'd0, data, error);
        access_done = 1;
      end
      begin
        repeat (2) @(posedge apb_clk);
        #3.1;
        apb_rst_n = 1'b0;
        repeat (4) @(posedge apb_clk);
        #4.3;
        apb_rst_n = 1'b1;
      end
    join
    if (!access_done || error !== 1'b0 || data !== 32'd0)
      fail($sformatf("first access after APB reset: CODING %h pslverr %b, expected 0 and 0", data, error));
    enable = 1'b0;
    check_stopped("APB reset under delta_off");
    apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after APB reset");
    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING after APB reset");

    set_enable(1'b1);
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, stream.frames);
    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING after the frames that kept delta_off");

    set_enable(1'b0);
    wait_idle();
    stream.running = 0;
    load_case("small");
    fabric.rebase(frame_bases[0], '0);
    assert_core_reset();
    set_enable(1'b1);
    stream.running = 1;
    release_core_reset();
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, 1);
  endtask

  // A commit of CODING and the bases still pending when the APB side alone is reset, with the next
  // frame's first beat taken at six times around the reset. The reset applies at the first apb_clk
  // edge at or after the fall of apb_rst_n, and the core may still see the offer for two core_clk
  // edges after that. A frame that starts before the fall must take the committed set, and one
  // that starts at the third core_clk edge after that apb_clk edge or later must keep the set
  // before. The frame after it has no commit, so both follow writes.hex or kept.hex whole.
  // The third frame of each step is committed after the reset and must be written at its own set.
  localparam int PENDING_STEPS = 6;

  task automatic coding_pending();
    int          release_edges [0:PENDING_STEPS-1];
    int          chosen [0:PENDING_STEPS-1];
    logic [11:0] base_registers [0:5];
    logic [11:0] first_read;
    logic [11:0] second_read;
    string       first_name;
    string       second_name;
    logic [31:0] data;
    logic        error;
    int          frame;
    realtime     reset_time;
    longint      reset_cycle;
    realtime     applied_time;
    longint      applied_cycle;
    realtime     release_time;
    longint      release_cycle;
    longint      first_cycle;
    real         lead;
    real         applied_lead;
    string       which;
    base_registers = '{REG_DATA_BASE_LO, REG_DATA_BASE_HI, REG_META_BASE_LO, REG_META_BASE_HI,
                       REG_PALETTE_BASE_LO, REG_PALETTE_BASE_HI};
    stream.gap_percent = 0;
    restart("coding_pending");
    fabric.load_kept(case_dir);
    if (stream.frames != 1 + 3 * PENDING_STEPS) fail($sformatf("coding_pending needs %0d frames", 1 + 3 * PENDING_STEPS));

    // apb_rst_n falls 4.6 core cycles after the first core_clk edge that follows the anchor, and
    // the first beat is taken 1 + release_edges core cycles after that edge. At 1 ns the reset
    // applies at the apb_clk edge 5.15 core cycles after the fall, so the offsets from the fall
    // are -0.6 and +0.4, then +5.4, +6.4 and +7.4 at the first three core_clk edges after that
    // apb_clk edge. The last frame is released at +10.4, but the reset also clears CTRL.enable,
    // so its first beat waits until enable is set again after the reads.
    set_apb_phase(0.25);
    release_edges = '{3, 4, 9, 10, 11, 14};
    frame = 1;
    for (int step = 0; step < PENDING_STEPS; step++) begin
      wait_accepted(stream.frame_first[frame]);
      wait_idle();
      write_bases(frame);
      commit();
      check_commit_pending();
      fabric.expect_kept(first_burst(frame), last_burst(frame + 1));

      // Reset with the commit pending, and the first access after it held through the reset
      first_read = step % 2 == 0 ? REG_CTRL : REG_CODING;
      second_read = step % 2 == 0 ? REG_CODING : REG_CTRL;
      first_name = step % 2 == 0 ? "CTRL" : "CODING";
      second_name = step % 2 == 0 ? "CODING" : "CTRL";
      fork
        apb.access_through_reset(1'b0, first_read, 32'd0, data, error);
        begin
          @(posedge apb_clk);
          fork
            begin
              #(4.85 * period_ns);
              apb_rst_n = 1'b0;
              reset_time = $realtime;
              reset_cycle = stream.cycle;
              @(posedge apb_clk);
              applied_time = $realtime;
              applied_cycle = stream.cycle;
              repeat (3) @(posedge apb_clk);
              #4.3;
              apb_rst_n = 1'b1;
            end
            begin
              repeat (release_edges[step]) @(posedge core_clk);
              @(negedge core_clk);
              release_frame(frame);
              release_time = $realtime;
              release_cycle = stream.cycle;
            end
          join
        end
      join
      if (error !== 1'b0 || data !== 32'd0)
        fail($sformatf("first access after an APB reset with a commit pending: %s expected 0 pslverr 0, read %h pslverr %b",
                       first_name, data, error));
      enable = 1'b0;
      apb.expect_read(second_read, 32'h0, 32'hffff_ffff, {second_name, " after an APB reset with a commit pending"});
      apb.expect_read(base_registers[step], 32'h0, 32'hffff_ffff, "base register after an APB reset with a commit pending");
      set_enable(1'b1);

      // The set that the frame took, against the time of its first beat from the reset. Neither
      // the fall nor the apb_clk edge is at a core_clk edge, so the cycle counts taken there
      // tell which core_clk edges come after them.
      while (fabric.chosen_other < 0) @(posedge core_clk);
      chosen[step] = fabric.chosen_other;
      first_cycle = stream.accept_cycle[stream.frame_first[frame]];
      lead = (release_time - reset_time) / period_ns + real'(first_cycle - release_cycle) - 0.5;
      applied_lead = lead - (applied_time - reset_time) / period_ns;
      which = chosen[step] != 0 ? "kept" : "committed";
      $display("%0t: frame %0d, first beat %0.2f core cycles after apb_rst_n fell and %0.2f after the apb_clk edge that applies it (core_clk edge %0d), written at the %s set and CODING %0d",
               $realtime, frame, lead, applied_lead, first_cycle - applied_cycle, which,
               chosen[step] != 0 ? frame_coding[frame - 1] : frame_coding[frame]);
      if (first_cycle <= reset_cycle && chosen[step] != 0)
        fail($sformatf("frame %0d started %0.2f core cycles before the APB reset: expected the committed set, seen the kept one",
                       frame, -lead));
      if (first_cycle >= applied_cycle + 3 && chosen[step] == 0)
        fail($sformatf("frame %0d started at core_clk edge %0d after the apb_clk edge that applies the APB reset: expected the kept set, seen the committed one",
                       frame, first_cycle - applied_cycle));
      if (step > 0 && chosen[step - 1] != 0 && chosen[step] == 0)
        fail($sformatf("frame %0d took the committed set after an earlier start had kept the set before", frame));

      // The frame after it, with no commit
      release_frame(frame + 1);
      while (fabric.aw_count <= first_burst(frame + 1)) @(posedge core_clk);
      apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL while the frame after the APB reset runs");

      // A commit after the reset
      wait_accepted(stream.frame_first[frame + 2]);
      write_bases(frame + 2);
      commit();
      check_commit_pending();
      release_frame(frame + 2);
      wait_commit_taken();
      frame += 3;
    end
    if (chosen[0] != 0 || chosen[PENDING_STEPS - 1] != 1)
      fail("the earliest frame start must take the committed set and CODING and the latest keep the ones before");
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, stream.frames);
    apb.expect_read(REG_CODING, {30'd0, frame_coding[stream.frames - 1]}, 32'hffff_ffff, "CODING after the case");
  endtask

  // Two frames in flight under different values. The write channel stops for 150 cycles at every
  // frame end, so each frame from the second on starts while the tail of the frame before is
  // still to be written.
  task automatic coding_flight();
    longint first_beat;
    longint last_meta;
    stream.tlast_drop_block = -1;
    stream.tlast_extra_block = -1;
    fabric.aw_stall_percent = 10;
    fabric.w_stall_percent = 20;
    fabric.b_delay_max = 3;
    frame_end_w_hold = 150;
    coding_stream("coding_flight");
    for (int f = 1; f < stream.frames; f++) begin
      first_beat = stream.accept_cycle[stream.frame_first[f]];
      last_meta = fabric.meta_cycle[stream.frame_first[f] / 16 - 1];
      if (first_beat >= last_meta)
        fail($sformatf("frame %0d taken from cycle %0d, after the last write of frame %0d in cycle %0d", f,
                       first_beat, f - 1, last_meta));
      $display("%0t: frame %0d under CODING %0d taken from cycle %0d, frame %0d under CODING %0d written until %0d",
               $realtime, f, frame_coding[f], first_beat, f - 1, frame_coding[f - 1], last_meta);
    end
    frame_end_w_hold = 0;
  endtask

  // Each new set is committed while the frame before runs, once it has taken its own set and
  // accepted two blocks, and the case codes the last eight blocks of that frame differently under
  // the new value. New bases go to the shadow registers ahead of that, while the frame before may
  // still have its own commit pending, so that the commit comes early in the frame. Where the next
  // frame keeps the set, a second commit with the other CODING follows while the first is pending.
  // It must be ignored, while CODING reads its value back.
  task automatic coding_commits();
    int         left;
    logic [1:0] ignored;
    restart("coding_commits");
    for (int f = 1; f < stream.frames; f++) begin
      if (new_set(f)) begin
        if (frame_bases[f] != frame_bases[f - 1]) write_base_set(frame_bases[f]);
        wait_commit_taken();
        wait_accepted(stream.frame_first[f - 1] + 32);
        write_coding(frame_coding[f]);
        commit();
        left = (stream.frame_first[f] - stream.accepted) / 16;
        if (left < 8) fail($sformatf("commit for frame %0d came with only %0d blocks of frame %0d to go", f, left,
                                     f - 1));
        $display("%0t: CODING %0d committed for frame %0d with %0d blocks of frame %0d to go", $realtime,
                 frame_coding[f], f, left, f - 1);
        check_commit_pending();
        if (f + 1 < stream.frames && !new_set(f + 1)) begin
          ignored = ~frame_coding[f];
          write_coding(ignored);
          commit();
          apb.expect_read(REG_CTRL, 32'h3, 32'hffff_ffff, "CTRL after a commit while one is pending");
          apb.expect_read(REG_CODING, {30'd0, ignored}, 32'hffff_ffff, "CODING after a commit while one is pending");
        end
      end
      release_frame(f);
    end
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, stream.frames);
  endtask

  // CODING and the bases committed together at the moment a frame takes them, as in the base sweep
  // of the commit run. The first frame of a pair must follow writes.hex at the new set and CODING,
  // or kept.hex at those of the frame before, whole.
  localparam int CODING_RACE_STEPS = 8;
  localparam int CODING_RACE_PHASES = 2;

  task automatic coding_race();
    int    commit_offsets [0:CODING_RACE_STEPS-1];
    real   race_phases [0:CODING_RACE_PHASES-1];
    int    chosen [0:CODING_RACE_STEPS-1];
    int    frame;
    string which;
    restart("coding_race");
    fabric.load_kept(case_dir);
    if (stream.frames != 1 + 2 * CODING_RACE_STEPS * CODING_RACE_PHASES)
      fail($sformatf("coding_race needs %0d frames", 1 + 2 * CODING_RACE_STEPS * CODING_RACE_PHASES));
    commit_offsets = '{-10, -3, -2, -1, 0, 1, 2, 10};
    race_phases = '{0.25, 0.75};
    frame = 1;
    for (int phase = 0; phase < CODING_RACE_PHASES; phase++) begin
      real earliest_taken;
      real latest_missed;
      set_apb_phase(race_phases[phase]);
      earliest_taken = 1.0e6;
      latest_missed = -1.0e6;
      for (int step = 0; step < CODING_RACE_STEPS; step++) begin
        realtime anchor;
        realtime commit_time;
        realtime release_time;
        longint  release_cycle;
        int      taken_after;
        real     first_beat_delay;

        wait_accepted(stream.frame_first[frame]);
        wait_idle();
        apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL before a commit at the frame start");
        write_bases(frame);
        fabric.expect_kept(first_burst(frame), last_burst(frame));

        @(posedge apb_clk);
        anchor = $realtime;
        #(apb.DRIVE_DELAY_NS);
        fork
          begin
            commit();
            commit_time = $realtime - apb.DRIVE_DELAY_NS;
          end
          begin
            #(anchor + 3.0 * APB_PERIOD_NS - commit_offsets[step] * period_ns - $realtime);
            @(negedge core_clk);
            release_frame(frame);
            release_time = $realtime;
            release_cycle = stream.cycle;
          end
        join
        wait_accepted(stream.frame_first[frame] + 1);
        taken_after = int'(stream.accept_cycle[stream.frame_first[frame]] - release_cycle);
        if (taken_after != 2)
          fail($sformatf("first beat of frame %0d taken %0d cycles after the release, expected 2", frame, taken_after));

        while (fabric.chosen_other < 0) @(posedge core_clk);
        chosen[step] = fabric.chosen_other;
        first_beat_delay = release_time + (real'(taken_after) - 0.5) * period_ns - commit_time;
        which = chosen[step] != 0 ? "previous" : "new";
        $display("%0t: frame %0d, first beat taken %0.2f ns after the commit loaded, written at the %s set and CODING %0d",
                 $realtime, frame, first_beat_delay, which,
                 chosen[step] != 0 ? frame_coding[frame - 1] : frame_coding[frame]);
        if (chosen[step] != 0 && first_beat_delay > latest_missed) latest_missed = first_beat_delay;
        if (chosen[step] == 0 && first_beat_delay < earliest_taken) earliest_taken = first_beat_delay;
        repeat (4) @(posedge apb_clk);
        apb.expect_read(REG_CTRL, chosen[step] != 0 ? 32'h3 : 32'h1, 32'hffff_ffff, "CTRL.commit after the frame start");

        // Second frame of the pair, at the new set either way
        release_frame(frame + 1);
        while (fabric.aw_count <= first_burst(frame + 1)) @(posedge core_clk);
        repeat (4) @(posedge apb_clk);
        apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL.commit after the second frame of a pair started");
        frame += 2;
      end
      if (chosen[0] != 0 || chosen[CODING_RACE_STEPS - 1] != 1)
        fail("the earliest commit must give the new set and CODING and the latest the previous ones");
      if (earliest_taken <= latest_missed || earliest_taken - latest_missed > period_ns + 0.001)
        fail($sformatf("set and CODING taken from %0.3f ns and missed up to %0.3f ns after the write", earliest_taken,
                       latest_missed));
      measure(CROSS_COMMIT, earliest_taken);
    end
    wait_complete();
    wait_idle();
    check_counts(stream.blocks, stream.frames);
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stream.random_state = seed_state(seed, 1);
    fabric.random_state = seed_state(seed, 2);
    display.random_state = seed_state(seed, 3);
    if (test_name == "read_return") display.unknown_cycles = 6;

    // The frame-end stall lasts about 70 core cycles, and a core-side APB read about 60 ns.
    // This run slows core_clk fourfold, so that whole reads fit inside the stall.
    if (test_name == "collector") period_ns = 4.0 * period_ns;
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    set_crossing_bounds();

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(3.37 + 0.11 * (seed % 7));
        forever begin
          apb_half_ns = APB_PERIOD_NS / 2.0 + apb_stretch_ns;
          apb_stretch_ns = 0.0;
          #(apb_half_ns) apb_clk = ~apb_clk;
        end
      end
    join_none

    case (test_name)
      "workload": begin
        test_workload();
        coding_throughput();
      end
      "random": test_stream(seed % 2 == 1 ? "random1" : "random2", 30, 30, 30, 6, 0);
      "palette": begin
        test_stream("palette", 0, 0, 0, 0, 0);
        coding_stream("coding_values");
      end
      "collector": test_frame_ends("counts", 2);
      "stalls": begin
        test_stream("palette", 60, 60, 60, 20, 80);
        coding_stream("coding_values");
      end
      "core_reset": begin
        test_core_reset();
        coding_core_reset();
      end
      "apb_reset": begin
        test_apb_reset();
        coding_apb_reset();
        coding_pending();
      end
      "apb": begin
        test_apb();
        coding_flight();
      end
      "commit": begin
        test_commit();
        coding_commits();
        coding_race();
      end
      "read_return": test_read_return();
      "crossings": test_crossings();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (display.returns_out == 0) fail("no read return was checked");
    report_crossings();
    $display("%0t: %0d core cycles, %0d APB accesses, %0d read returns", $realtime, core_cycle,
             apb.accesses, display.returns_out);
    $display("BENCH PASS");
    $finish;
  end

endmodule
