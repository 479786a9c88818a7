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

  // Case files
  task automatic load_case(input string name);
    case_dir = {"tests/cases/", name};
    stream.load(case_dir);
    fabric.load(case_dir);
    for (int f = 0; f < MAX_FRAMES; f++) frame_bases[f] = '1;
    $readmemh({case_dir, "/config.hex"}, frame_bases);
    for (int f = 0; f < stream.frames; f++)
      if ($isunknown(frame_bases[f]) || frame_bases[f][7:0] != 8'd0 || frame_bases[f][42:40] != 3'd0
          || frame_bases[f][87:80] != 8'd0)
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

  task automatic write_bases(input int frame);
    write_base_set(frame_bases[frame]);
  endtask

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

  // STATUS.idle must read 0 from a frame's last beat until the ranker has cleared the table.
  // A read counts only if the next frame's first beat was offered and not taken from its
  // setup to its end. The input then holds the beat back only for the frame-end stall, a full
  // raw buffer or a frame two back still in the writer, and each of them keeps idle at 0.
  int frame_end_reads = 0;

  task automatic watch_frame_ends();
    logic [31:0] status;
    int          boundary;
    bit          offered;
    for (int f = 1; f < stream.frames; f++) begin
      boundary = stream.frame_first[f];
      while (stream.accepted < boundary) @(posedge core_clk);
      while (stream.accepted == boundary) begin
        offered = s_axis_tvalid === 1'b1;
        read_status(status);
        if (offered && stream.accepted == boundary) begin
          frame_end_reads++;
          if (status[STATUS_IDLE] !== 1'b0)
            fail($sformatf("STATUS %h reads idle during the stall at the end of frame %0d", status, f - 1));
        end
      end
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
      if (frame_bases[f] != frame_bases[f - 1]) begin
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
    watch_frame_ends();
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
    real          release_lead;
    realtime      reset_time;
    realtime      release_time;
    logic [119:0] previous_set;
    string        which;
    load_case("commits");
    if (stream.frames < 1 + SHADOW_STEPS + BACK_TO_BACK_STEPS + APB_RESET_STEPS + 2 * RACE_STEPS)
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
    commit_offsets = '{-12, -8, -6, -5, -4, -3, -2, -1, 0, 1, 2, 3, 4, 6, 10, 20};
    for (int step = 0; step < RACE_STEPS; step++) begin
      realtime anchor;
      realtime commit_time;
      longint  release_cycle;
      int      taken_after;
      real     commit_lead;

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
      commit_lead = (commit_time - release_time) / period_ns;
      which = race_chosen[step] != 0 ? "previous" : "new";
      $display("%0t: frame %0d, commit at %0.2f core cycles from the release and %0.2f from the first beat, %s",
               $realtime, frame, commit_lead, commit_lead - (real'(taken_after) - 0.5),
               {"written at the ", which, " set"});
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

    wait_complete();
    wait_idle();
    check_counts(stream.blocks, stream.frames);
    if (apb_reset_cycles < 4 * APB_RESET_STEPS) fail("too few cycles checked in APB reset");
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

    unmapped = '{12'h034, 12'h038, 12'h040, 12'h0fc, 12'h100, 12'h410, 12'h800, 12'h804, 12'hffc};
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

    // Writable bits, with the low base bits held at zero
    for (int r = 0; r < 6; r++) begin
      apb.write(base_registers[r], 32'hffff_ffff);
      apb.expect_read(base_registers[r], base_masks[r], 32'hffff_ffff, "base of all ones");
      apb.write(base_registers[r], 32'ha5a5_a5a5);
      apb.expect_read(base_registers[r], 32'ha5a5_a5a5 & base_masks[r], 32'hffff_ffff, "base of a5a5a5a5");
    end
    apb.write(REG_CTRL, 32'hffff_fffc);
    apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL held-zero bits");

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

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(3.37 + 0.11 * (seed % 7));
        forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "random": test_stream(seed % 2 == 1 ? "random1" : "random2", 30, 30, 30, 6, 0);
      "palette": test_stream("palette", 0, 0, 0, 0, 0);
      "collector": test_frame_ends("counts", 2);
      "stalls": test_stream("palette", 60, 60, 60, 20, 80);
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "apb": test_apb();
      "commit": test_commit();
      "read_return": test_read_return();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (display.returns_out == 0) fail("no read return was checked");
    $display("%0t: %0d core cycles, %0d APB accesses, %0d read returns", $realtime, core_cycle,
             apb.accesses, display.returns_out);
    $display("BENCH PASS");
    $finish;
  end

endmodule
