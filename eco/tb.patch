diff -ruN a/tb/fbc_tb.sv b/tb/fbc_tb.sv
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -172,6 +172,7 @@
   int           seed = 1;
   string        case_dir = "";
   logic [119:0] frame_bases [0:MAX_FRAMES-1];
+  logic [1:0]   frame_coding [0:MAX_FRAMES-1];
   logic         enable = 1'b0;
   longint       core_cycle = 0;
   longint       watchdog_cycles = 200000;
@@ -336,6 +337,7 @@
   int          apb_up_edges = 0;
   logic        ctrl_enable = 1'b0;
   bit          commit_since_apb_reset = 0;
+  logic [1:0]  shadow_coding = 2'd0;
   realtime     ctrl_write_time = -1.0;
   realtime     commit_write_time = -1.0;
   bit          access_open = 0;
@@ -369,6 +371,7 @@
     last_access_start_cycle = access_start_cycle;
     core_side = core_register(access_address);
     if (test_mode !== 1'b0) return;
+    if (!core_side && apb_pwrite === 1'b1 && access_address == REG_CODING) shadow_coding = apb_pwdata[1:0];
     if (!core_side && apb_pwrite === 1'b1 && access_address == REG_CTRL) begin
       ctrl_enable = apb_pwdata[0];
       ctrl_write_time = $realtime;
@@ -399,6 +402,7 @@
       apb_up_edges = 0;
       ctrl_enable = 1'b0;
       commit_since_apb_reset = 0;
+      shadow_coding = 2'd0;
       access_open = 0;
     end else begin
       if (apb_up_edges < 1000) apb_up_edges++;
@@ -505,15 +509,21 @@
   endfunction
 
   // Case files
+  logic [123:0] frame_lines [0:MAX_FRAMES-1];
+
   task automatic load_case(input string name);
     case_dir = {"tests/cases/", name};
     stream.load(case_dir);
     fabric.load(case_dir);
-    for (int f = 0; f < MAX_FRAMES; f++) frame_bases[f] = '1;
-    $readmemh({case_dir, "/config.hex"}, frame_bases);
+    for (int f = 0; f < MAX_FRAMES; f++) frame_lines[f] = '1;
+    $readmemh({case_dir, "/config.hex"}, frame_lines);
+    for (int f = 0; f < MAX_FRAMES; f++) begin
+      frame_bases[f] = frame_lines[f][119:0];
+      frame_coding[f] = frame_lines[f][121:120];
+    end
     for (int f = 0; f < stream.frames; f++)
-      if ($isunknown(frame_bases[f]) || frame_bases[f][7:0] != 8'd0 || frame_bases[f][42:40] != 3'd0
-          || frame_bases[f][87:80] != 8'd0)
+      if ($isunknown(frame_lines[f]) || frame_lines[f][123:122] != 2'd0 || frame_bases[f][7:0] != 8'd0
+          || frame_bases[f][42:40] != 3'd0 || frame_bases[f][87:80] != 8'd0)
         fail($sformatf("%s/config.hex missing or bad for frame %0d", case_dir, f));
     $display("case %s: %0d blocks in %0d frames, %0d bursts, %0d beats", name, stream.blocks, stream.frames,
              fabric.headers, fabric.write_beats);
@@ -573,10 +583,21 @@
     apb.write(REG_PALETTE_BASE_HI, {24'd0, palette_base[39:32]});
   endtask
 
+  task automatic write_coding(input logic [1:0] value);
+    apb.write(REG_CODING, {30'd0, value});
+  endtask
+
+  // The shadow CODING is written only when it differs, so the cases without a restriction make
+  // the same APB accesses as in release 1.2
   task automatic write_bases(input int frame);
     write_base_set(frame_bases[frame]);
+    if (frame_coding[frame] !== shadow_coding) write_coding(frame_coding[frame]);
   endtask
 
+  function automatic bit new_set(input int frame);
+    return frame_bases[frame] != frame_bases[frame - 1] || frame_coding[frame] != frame_coding[frame - 1];
+  endfunction
+
   task automatic commit();
     apb.write(REG_CTRL, {30'd0, 1'b1, enable});
   endtask
@@ -690,7 +711,7 @@
     stream.hold_at = stream.frames > 1 ? stream.frame_first[1] : MAX_STIM_BEATS;
     stream.running = 1;
     for (int f = 1; f < stream.frames; f++) begin
-      if (frame_bases[f] != frame_bases[f - 1]) begin
+      if (new_set(f)) begin
         wait_commit_taken();
         write_bases(f);
         commit();
@@ -1577,7 +1598,7 @@
     logic [11:0] core_registers [0:4];
     int          errors;
 
-    unmapped = '{12'h034, 12'h038, 12'h040, 12'h0fc, 12'h100, 12'h410, 12'h800, 12'h804, 12'hffc};
+    unmapped = '{12'h03c, 12'h038, 12'h040, 12'h0fc, 12'h100, 12'h410, 12'h800, 12'h804, 12'hffc};
     base_registers = '{REG_DATA_BASE_LO, REG_DATA_BASE_HI, REG_META_BASE_LO, REG_META_BASE_HI,
                        REG_PALETTE_BASE_LO, REG_PALETTE_BASE_HI};
     core_registers = '{REG_STATUS, REG_ERROR, REG_ERROR_COUNT, REG_BLOCK_COUNT, REG_FRAME_COUNT};
@@ -1594,6 +1615,7 @@
     for (int r = 0; r < 6; r++) apb.expect_read(base_registers[r], 32'h0, 32'hffff_ffff, "base");
     check_counts(0, 0);
     apb.expect_read(REG_PARAMS, PALETTE_ENTRIES, 32'hffff_ffff, "PARAMS");
+    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING");
 
     // Writable bits, with the low base bits held at zero
     for (int r = 0; r < 6; r++) begin
@@ -1604,6 +1626,14 @@
     end
     apb.write(REG_CTRL, 32'hffff_fffc);
     apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL held-zero bits");
+    apb.write(REG_CODING, 32'hffff_ffff);
+    apb.expect_read(REG_CODING, 32'h3, 32'hffff_ffff, "CODING of all ones");
+    apb.write(REG_CODING, 32'ha5a5_a5a5);
+    apb.expect_read(REG_CODING, 32'h1, 32'hffff_ffff, "CODING of a5a5a5a5");
+    apb.write(REG_CODING, 32'h5a5a_5a5a);
+    apb.expect_read(REG_CODING, 32'h2, 32'hffff_ffff, "CODING of 5a5a5a5a");
+    apb.write(REG_CODING, 32'hffff_fffc);
+    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING held-zero bits");
 
     // Read-only registers and unmapped addresses
     apb.write(REG_STATUS, 32'hffff_ffff);
@@ -1622,6 +1652,7 @@
       apb.expect_read(unmapped[i], 32'h0, 32'hffff_ffff, "unmapped address");
     end
     apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after unmapped writes");
+    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING after unmapped writes");
     for (int r = 0; r < 6; r++)
       apb.expect_read(base_registers[r], 32'ha5a5_a5a5 & base_masks[r], 32'hffff_ffff, "base after unmapped writes");
 
@@ -1758,6 +1789,448 @@
     $display("%0t: %0d read returns checked", $realtime, display.returns_out);
   endtask
 
+  // Coding restriction
+
+  // A further case in a run, from a core reset alone with the case's first set committed in the
+  // reset. Its first beat is offered in the first cycle after the reset.
+  task automatic restart(input string name);
+    set_enable(1'b0);
+    wait_idle();
+    stream.running = 0;
+    load_case(name);
+    stream.hold_at = stream.frames > 1 ? stream.frame_first[1] : MAX_STIM_BEATS;
+    assert_core_reset();
+    wait_core_down();
+    write_bases(0);
+    commit();
+    apb.expect_read(REG_CTRL, 32'h2, 32'h3, "CTRL after a commit in core reset");
+    apb.expect_read(REG_CODING, {30'd0, frame_coding[0]}, 32'hffff_ffff, "CODING in core reset");
+    set_enable(1'b1);
+    stream.running = 1;
+    release_core_reset();
+    $display("%0t: case %s started after a core reset, CODING %0d", $realtime, name, frame_coding[0]);
+  endtask
+
+  task automatic coding_stream(input string name);
+    restart(name);
+    run_frames();
+    wait_complete();
+    wait_idle();
+    check_counts(stream.blocks, stream.frames);
+    apb.expect_read(REG_CODING, {30'd0, frame_coding[stream.frames - 1]}, 32'hffff_ffff, "CODING after the case");
+  endtask
+
+  // Throughput under a restriction, timed where blocks complete as in the workload, over a
+  // shorter window because every gate-level and mutant run repeats it
+  localparam int CODING_TIMED_SKIP = 16;
+  localparam int CODING_TIMED_BLOCKS = 64;
+
+  function automatic real window_block_cycles(input int frame, input int skip, input int blocks);
+    int first;
+    first = stream.frame_first[frame] / 16 + skip;
+    return real'(fabric.meta_cycle[first + blocks] - fabric.meta_cycle[first]) / real'(blocks);
+  endfunction
+
+  task automatic coding_throughput();
+    real palette_off_cycles;
+    real raw_cycles;
+    coding_stream("coding_throughput");
+    if (stream.frames != 3 || frame_coding[1] != CODING_PALETTE_OFF || frame_coding[2] != 2'd3
+        || stream.frame_first[2] - stream.frame_first[1] <= 16 * (CODING_TIMED_SKIP + CODING_TIMED_BLOCKS)
+        || stream.beats - stream.frame_first[2] <= 16 * (CODING_TIMED_SKIP + CODING_TIMED_BLOCKS))
+      fail($sformatf("coding_throughput needs frames of more than %0d blocks under CODING 1 and 3",
+                     CODING_TIMED_SKIP + CODING_TIMED_BLOCKS));
+    if (fabric.meta_beats != stream.blocks)
+      fail($sformatf("%0d metadata beats timed for %0d blocks", fabric.meta_beats, stream.blocks));
+    palette_off_cycles = window_block_cycles(1, CODING_TIMED_SKIP, CODING_TIMED_BLOCKS);
+    raw_cycles = window_block_cycles(2, CODING_TIMED_SKIP, CODING_TIMED_BLOCKS);
+    $display("FIGURE coding_palette_off_block_cycles %0.3f", palette_off_cycles);
+    $display("FIGURE coding_raw_block_cycles %0.3f", raw_cycles);
+    if (palette_off_cycles > 16.0)
+      fail($sformatf("coding_palette_off_block_cycles %0.3f above 16", palette_off_cycles));
+    if (raw_cycles > 17.0) fail($sformatf("coding_raw_block_cycles %0.3f above 17", raw_cycles));
+  endtask
+
+  task automatic check_reset_case();
+    if (stream.frames != 2 || frame_coding[0] != CODING_DELTA_OFF || frame_coding[1] != CODING_DELTA_OFF
+        || frame_bases[1] != frame_bases[0])
+      fail("coding_reset needs two frames of one set under delta_off");
+    stream.hold_at = MAX_STIM_BEATS;
+  endtask
+
+  // The case runs under delta_off, committed once, and palette_off is then written to CODING with
+  // no commit. A core reset in the second frame, with its bursts in flight, must bring the whole
+  // case back under delta_off, the value committed last, while CODING reads palette_off from the
+  // first APB cycle after the reset on.
+  task automatic coding_core_reset();
+    restart("coding_reset");
+    check_reset_case();
+    wait_commit_taken();
+    write_coding(CODING_PALETTE_OFF);
+    apb.expect_read(REG_CODING, {30'd0, CODING_PALETTE_OFF}, 32'hffff_ffff, "CODING written without a commit");
+
+    wait_accepted(stream.frame_first[1] + 16 * 5 + 5);
+    while (fabric.aw_count < first_burst(1) + 4) @(posedge core_clk);
+    assert_core_reset();
+    repeat (12) @(posedge core_clk);
+    release_core_reset();
+    apb.expect_read(REG_CODING, {30'd0, CODING_PALETTE_OFF}, 32'hffff_ffff,
+                    "CODING in the first APB cycle after a core reset");
+    $display("%0t: core reset in the second frame under delta_off done", $realtime);
+
+    wait_complete();
+    wait_idle();
+    check_counts(stream.blocks, stream.frames);
+    apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL once the committed set was taken again");
+    apb.expect_read(REG_CODING, {30'd0, CODING_PALETTE_OFF}, 32'hffff_ffff, "CODING after the case");
+  endtask
+
+  // The case runs under delta_off, committed once, and the APB side is reset in the first frame
+  // with a CODING read held through the reset, which must read 0. The core keeps its value, so the
+  // rest of the first frame and the second, which starts with no commit, come out under delta_off
+  // at the kept bases. A core reset then finds no commit since the APB reset and returns the
+  // core's own CODING to 0, so the small case must come out at zero bases with its delta blocks.
+  task automatic coding_apb_reset();
+    logic [31:0] data;
+    logic        error;
+    bit          access_done;
+    restart("coding_reset");
+    check_reset_case();
+    wait_accepted(16 * 5 + 3);
+
+    access_done = 0;
+    fork
+      begin
+        apb.access_through_reset(1'b0, REG_CODING, 32'd0, data, error);
+        access_done = 1;
+      end
+      begin
+        repeat (2) @(posedge apb_clk);
+        #3.1;
+        apb_rst_n = 1'b0;
+        repeat (4) @(posedge apb_clk);
+        #4.3;
+        apb_rst_n = 1'b1;
+      end
+    join
+    if (!access_done || error !== 1'b0 || data !== 32'd0)
+      fail($sformatf("first access after APB reset: CODING %h pslverr %b, expected 0 and 0", data, error));
+    enable = 1'b0;
+    check_stopped("APB reset under delta_off");
+    apb.expect_read(REG_CTRL, 32'h0, 32'hffff_ffff, "CTRL after APB reset");
+    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING after APB reset");
+
+    set_enable(1'b1);
+    wait_complete();
+    wait_idle();
+    check_counts(stream.blocks, stream.frames);
+    apb.expect_read(REG_CODING, 32'h0, 32'hffff_ffff, "CODING after the frames that kept delta_off");
+
+    set_enable(1'b0);
+    wait_idle();
+    stream.running = 0;
+    load_case("small");
+    fabric.rebase(frame_bases[0], '0);
+    assert_core_reset();
+    set_enable(1'b1);
+    stream.running = 1;
+    release_core_reset();
+    wait_complete();
+    wait_idle();
+    check_counts(stream.blocks, 1);
+  endtask
+
+  // A commit of CODING and the bases still pending when the APB side alone is reset, with the next
+  // frame's first beat taken at six times around the reset. The reset applies at the first apb_clk
+  // edge at or after the fall of apb_rst_n, and the core may still see the offer for two core_clk
+  // edges after that. A frame that starts before the fall must take the committed set, and one
+  // that starts at the third core_clk edge after that apb_clk edge or later must keep the set
+  // before. The frame after it has no commit, so both follow writes.hex or kept.hex whole.
+  // The third frame of each step is committed after the reset and must be written at its own set.
+  localparam int PENDING_STEPS = 6;
+
+  task automatic coding_pending();
+    int          release_edges [0:PENDING_STEPS-1];
+    int          chosen [0:PENDING_STEPS-1];
+    logic [11:0] base_registers [0:5];
+    logic [11:0] first_read;
+    logic [11:0] second_read;
+    string       first_name;
+    string       second_name;
+    logic [31:0] data;
+    logic        error;
+    int          frame;
+    realtime     reset_time;
+    longint      reset_cycle;
+    realtime     applied_time;
+    longint      applied_cycle;
+    realtime     release_time;
+    longint      release_cycle;
+    longint      first_cycle;
+    real         lead;
+    real         applied_lead;
+    string       which;
+    base_registers = '{REG_DATA_BASE_LO, REG_DATA_BASE_HI, REG_META_BASE_LO, REG_META_BASE_HI,
+                       REG_PALETTE_BASE_LO, REG_PALETTE_BASE_HI};
+    stream.gap_percent = 0;
+    restart("coding_pending");
+    fabric.load_kept(case_dir);
+    if (stream.frames != 1 + 3 * PENDING_STEPS) fail($sformatf("coding_pending needs %0d frames", 1 + 3 * PENDING_STEPS));
+
+    // apb_rst_n falls 4.6 core cycles after the first core_clk edge that follows the anchor, and
+    // the first beat is taken 1 + release_edges core cycles after that edge. At 1 ns the reset
+    // applies at the apb_clk edge 5.15 core cycles after the fall, so the offsets from the fall
+    // are -0.6 and +0.4, then +5.4, +6.4 and +7.4 at the first three core_clk edges after that
+    // apb_clk edge. The last frame is released at +10.4, but the reset also clears CTRL.enable,
+    // so its first beat waits until enable is set again after the reads.
+    set_apb_phase(0.25);
+    release_edges = '{3, 4, 9, 10, 11, 14};
+    frame = 1;
+    for (int step = 0; step < PENDING_STEPS; step++) begin
+      wait_accepted(stream.frame_first[frame]);
+      wait_idle();
+      write_bases(frame);
+      commit();
+      check_commit_pending();
+      fabric.expect_kept(first_burst(frame), last_burst(frame + 1));
+
+      // Reset with the commit pending, and the first access after it held through the reset
+      first_read = step % 2 == 0 ? REG_CTRL : REG_CODING;
+      second_read = step % 2 == 0 ? REG_CODING : REG_CTRL;
+      first_name = step % 2 == 0 ? "CTRL" : "CODING";
+      second_name = step % 2 == 0 ? "CODING" : "CTRL";
+      fork
+        apb.access_through_reset(1'b0, first_read, 32'd0, data, error);
+        begin
+          @(posedge apb_clk);
+          fork
+            begin
+              #(4.85 * period_ns);
+              apb_rst_n = 1'b0;
+              reset_time = $realtime;
+              reset_cycle = stream.cycle;
+              @(posedge apb_clk);
+              applied_time = $realtime;
+              applied_cycle = stream.cycle;
+              repeat (3) @(posedge apb_clk);
+              #4.3;
+              apb_rst_n = 1'b1;
+            end
+            begin
+              repeat (release_edges[step]) @(posedge core_clk);
+              @(negedge core_clk);
+              release_frame(frame);
+              release_time = $realtime;
+              release_cycle = stream.cycle;
+            end
+          join
+        end
+      join
+      if (error !== 1'b0 || data !== 32'd0)
+        fail($sformatf("first access after an APB reset with a commit pending: %s expected 0 pslverr 0, read %h pslverr %b",
+                       first_name, data, error));
+      enable = 1'b0;
+      apb.expect_read(second_read, 32'h0, 32'hffff_ffff, {second_name, " after an APB reset with a commit pending"});
+      apb.expect_read(base_registers[step], 32'h0, 32'hffff_ffff, "base register after an APB reset with a commit pending");
+      set_enable(1'b1);
+
+      // The set that the frame took, against the time of its first beat from the reset. Neither
+      // the fall nor the apb_clk edge is at a core_clk edge, so the cycle counts taken there
+      // tell which core_clk edges come after them.
+      while (fabric.chosen_other < 0) @(posedge core_clk);
+      chosen[step] = fabric.chosen_other;
+      first_cycle = stream.accept_cycle[stream.frame_first[frame]];
+      lead = (release_time - reset_time) / period_ns + real'(first_cycle - release_cycle) - 0.5;
+      applied_lead = lead - (applied_time - reset_time) / period_ns;
+      which = chosen[step] != 0 ? "kept" : "committed";
+      $display("%0t: frame %0d, first beat %0.2f core cycles after apb_rst_n fell and %0.2f after the apb_clk edge that applies it (core_clk edge %0d), written at the %s set and CODING %0d",
+               $realtime, frame, lead, applied_lead, first_cycle - applied_cycle, which,
+               chosen[step] != 0 ? frame_coding[frame - 1] : frame_coding[frame]);
+      if (first_cycle <= reset_cycle && chosen[step] != 0)
+        fail($sformatf("frame %0d started %0.2f core cycles before the APB reset: expected the committed set, seen the kept one",
+                       frame, -lead));
+      if (first_cycle >= applied_cycle + 3 && chosen[step] == 0)
+        fail($sformatf("frame %0d started at core_clk edge %0d after the apb_clk edge that applies the APB reset: expected the kept set, seen the committed one",
+                       frame, first_cycle - applied_cycle));
+      if (step > 0 && chosen[step - 1] != 0 && chosen[step] == 0)
+        fail($sformatf("frame %0d took the committed set after an earlier start had kept the set before", frame));
+
+      // The frame after it, with no commit
+      release_frame(frame + 1);
+      while (fabric.aw_count <= first_burst(frame + 1)) @(posedge core_clk);
+      apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL while the frame after the APB reset runs");
+
+      // A commit after the reset
+      wait_accepted(stream.frame_first[frame + 2]);
+      write_bases(frame + 2);
+      commit();
+      check_commit_pending();
+      release_frame(frame + 2);
+      wait_commit_taken();
+      frame += 3;
+    end
+    if (chosen[0] != 0 || chosen[PENDING_STEPS - 1] != 1)
+      fail("the earliest frame start must take the committed set and CODING and the latest keep the ones before");
+    wait_complete();
+    wait_idle();
+    check_counts(stream.blocks, stream.frames);
+    apb.expect_read(REG_CODING, {30'd0, frame_coding[stream.frames - 1]}, 32'hffff_ffff, "CODING after the case");
+  endtask
+
+  // Two frames in flight under different values. The write channel stops for 150 cycles at every
+  // frame end, so each frame from the second on starts while the tail of the frame before is
+  // still to be written.
+  task automatic coding_flight();
+    longint first_beat;
+    longint last_meta;
+    stream.tlast_drop_block = -1;
+    stream.tlast_extra_block = -1;
+    fabric.aw_stall_percent = 10;
+    fabric.w_stall_percent = 20;
+    fabric.b_delay_max = 3;
+    frame_end_w_hold = 150;
+    coding_stream("coding_flight");
+    for (int f = 1; f < stream.frames; f++) begin
+      first_beat = stream.accept_cycle[stream.frame_first[f]];
+      last_meta = fabric.meta_cycle[stream.frame_first[f] / 16 - 1];
+      if (first_beat >= last_meta)
+        fail($sformatf("frame %0d taken from cycle %0d, after the last write of frame %0d in cycle %0d", f,
+                       first_beat, f - 1, last_meta));
+      $display("%0t: frame %0d under CODING %0d taken from cycle %0d, frame %0d under CODING %0d written until %0d",
+               $realtime, f, frame_coding[f], first_beat, f - 1, frame_coding[f - 1], last_meta);
+    end
+    frame_end_w_hold = 0;
+  endtask
+
+  // Each new set is committed while the frame before runs, once it has taken its own set and
+  // accepted two blocks, and the case codes the last eight blocks of that frame differently under
+  // the new value. New bases go to the shadow registers ahead of that, while the frame before may
+  // still have its own commit pending, so that the commit comes early in the frame. Where the next
+  // frame keeps the set, a second commit with the other CODING follows while the first is pending.
+  // It must be ignored, while CODING reads its value back.
+  task automatic coding_commits();
+    int         left;
+    logic [1:0] ignored;
+    restart("coding_commits");
+    for (int f = 1; f < stream.frames; f++) begin
+      if (new_set(f)) begin
+        if (frame_bases[f] != frame_bases[f - 1]) write_base_set(frame_bases[f]);
+        wait_commit_taken();
+        wait_accepted(stream.frame_first[f - 1] + 32);
+        write_coding(frame_coding[f]);
+        commit();
+        left = (stream.frame_first[f] - stream.accepted) / 16;
+        if (left < 8) fail($sformatf("commit for frame %0d came with only %0d blocks of frame %0d to go", f, left,
+                                     f - 1));
+        $display("%0t: CODING %0d committed for frame %0d with %0d blocks of frame %0d to go", $realtime,
+                 frame_coding[f], f, left, f - 1);
+        check_commit_pending();
+        if (f + 1 < stream.frames && !new_set(f + 1)) begin
+          ignored = ~frame_coding[f];
+          write_coding(ignored);
+          commit();
+          apb.expect_read(REG_CTRL, 32'h3, 32'hffff_ffff, "CTRL after a commit while one is pending");
+          apb.expect_read(REG_CODING, {30'd0, ignored}, 32'hffff_ffff, "CODING after a commit while one is pending");
+        end
+      end
+      release_frame(f);
+    end
+    wait_complete();
+    wait_idle();
+    check_counts(stream.blocks, stream.frames);
+  endtask
+
+  // CODING and the bases committed together at the moment a frame takes them, as in the base sweep
+  // of the commit run. The first frame of a pair must follow writes.hex at the new set and CODING,
+  // or kept.hex at those of the frame before, whole.
+  localparam int CODING_RACE_STEPS = 8;
+  localparam int CODING_RACE_PHASES = 2;
+
+  task automatic coding_race();
+    int    commit_offsets [0:CODING_RACE_STEPS-1];
+    real   race_phases [0:CODING_RACE_PHASES-1];
+    int    chosen [0:CODING_RACE_STEPS-1];
+    int    frame;
+    string which;
+    restart("coding_race");
+    fabric.load_kept(case_dir);
+    if (stream.frames != 1 + 2 * CODING_RACE_STEPS * CODING_RACE_PHASES)
+      fail($sformatf("coding_race needs %0d frames", 1 + 2 * CODING_RACE_STEPS * CODING_RACE_PHASES));
+    commit_offsets = '{-10, -3, -2, -1, 0, 1, 2, 10};
+    race_phases = '{0.25, 0.75};
+    frame = 1;
+    for (int phase = 0; phase < CODING_RACE_PHASES; phase++) begin
+      real earliest_taken;
+      real latest_missed;
+      set_apb_phase(race_phases[phase]);
+      earliest_taken = 1.0e6;
+      latest_missed = -1.0e6;
+      for (int step = 0; step < CODING_RACE_STEPS; step++) begin
+        realtime anchor;
+        realtime commit_time;
+        realtime release_time;
+        longint  release_cycle;
+        int      taken_after;
+        real     first_beat_delay;
+
+        wait_accepted(stream.frame_first[frame]);
+        wait_idle();
+        apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL before a commit at the frame start");
+        write_bases(frame);
+        fabric.expect_kept(first_burst(frame), last_burst(frame));
+
+        @(posedge apb_clk);
+        anchor = $realtime;
+        #(apb.DRIVE_DELAY_NS);
+        fork
+          begin
+            commit();
+            commit_time = $realtime - apb.DRIVE_DELAY_NS;
+          end
+          begin
+            #(anchor + 3.0 * APB_PERIOD_NS - commit_offsets[step] * period_ns - $realtime);
+            @(negedge core_clk);
+            release_frame(frame);
+            release_time = $realtime;
+            release_cycle = stream.cycle;
+          end
+        join
+        wait_accepted(stream.frame_first[frame] + 1);
+        taken_after = int'(stream.accept_cycle[stream.frame_first[frame]] - release_cycle);
+        if (taken_after != 2)
+          fail($sformatf("first beat of frame %0d taken %0d cycles after the release, expected 2", frame, taken_after));
+
+        while (fabric.chosen_other < 0) @(posedge core_clk);
+        chosen[step] = fabric.chosen_other;
+        first_beat_delay = release_time + (real'(taken_after) - 0.5) * period_ns - commit_time;
+        which = chosen[step] != 0 ? "previous" : "new";
+        $display("%0t: frame %0d, first beat taken %0.2f ns after the commit loaded, written at the %s set and CODING %0d",
+                 $realtime, frame, first_beat_delay, which,
+                 chosen[step] != 0 ? frame_coding[frame - 1] : frame_coding[frame]);
+        if (chosen[step] != 0 && first_beat_delay > latest_missed) latest_missed = first_beat_delay;
+        if (chosen[step] == 0 && first_beat_delay < earliest_taken) earliest_taken = first_beat_delay;
+        repeat (4) @(posedge apb_clk);
+        apb.expect_read(REG_CTRL, chosen[step] != 0 ? 32'h3 : 32'h1, 32'hffff_ffff, "CTRL.commit after the frame start");
+
+        // Second frame of the pair, at the new set either way
+        release_frame(frame + 1);
+        while (fabric.aw_count <= first_burst(frame + 1)) @(posedge core_clk);
+        repeat (4) @(posedge apb_clk);
+        apb.expect_read(REG_CTRL, 32'h1, 32'hffff_ffff, "CTRL.commit after the second frame of a pair started");
+        frame += 2;
+      end
+      if (chosen[0] != 0 || chosen[CODING_RACE_STEPS - 1] != 1)
+        fail("the earliest commit must give the new set and CODING and the latest the previous ones");
+      if (earliest_taken <= latest_missed || earliest_taken - latest_missed > period_ns + 0.001)
+        fail($sformatf("set and CODING taken from %0.3f ns and missed up to %0.3f ns after the write", earliest_taken,
+                       latest_missed));
+      measure(CROSS_COMMIT, earliest_taken);
+    end
+    wait_complete();
+    wait_idle();
+    check_counts(stream.blocks, stream.frames);
+  endtask
+
   initial begin
     $timeformat(-9, 2, " ns", 0);
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -1787,15 +2260,38 @@
     join_none
 
     case (test_name)
-      "workload": test_workload();
+      "workload": begin
+        test_workload();
+        coding_throughput();
+      end
       "random": test_stream(seed % 2 == 1 ? "random1" : "random2", 30, 30, 30, 6, 0);
-      "palette": test_stream("palette", 0, 0, 0, 0, 0);
+      "palette": begin
+        test_stream("palette", 0, 0, 0, 0, 0);
+        coding_stream("coding_values");
+      end
       "collector": test_frame_ends("counts", 2);
-      "stalls": test_stream("palette", 60, 60, 60, 20, 80);
-      "core_reset": test_core_reset();
-      "apb_reset": test_apb_reset();
-      "apb": test_apb();
-      "commit": test_commit();
+      "stalls": begin
+        test_stream("palette", 60, 60, 60, 20, 80);
+        coding_stream("coding_values");
+      end
+      "core_reset": begin
+        test_core_reset();
+        coding_core_reset();
+      end
+      "apb_reset": begin
+        test_apb_reset();
+        coding_apb_reset();
+        coding_pending();
+      end
+      "apb": begin
+        test_apb();
+        coding_flight();
+      end
+      "commit": begin
+        test_commit();
+        coding_commits();
+        coding_race();
+      end
       "read_return": test_read_return();
       "crossings": test_crossings();
       default: fail($sformatf("unknown test %s", test_name));
diff -ruN a/tb/fbc_tb_axi_slave.sv b/tb/fbc_tb_axi_slave.sv
--- a/tb/fbc_tb_axi_slave.sv
+++ b/tb/fbc_tb_axi_slave.sv
@@ -61,6 +61,14 @@
   logic [119:0] choice_other;
   int           chosen_other = -1;
 
+  // The same writes with some frames at the set of the frame before, CODING included, from
+  // kept.hex. Each burst has the length of its counterpart in writes.hex.
+  bit           kept_loaded = 0;
+  bit           choice_kept = 0;
+  logic [39:0]  kept_address [0:MAX_WRITE_LINES-1];
+  logic [127:0] kept_data [0:MAX_WRITE_LINES-1];
+  logic [15:0]  kept_strobe [0:MAX_WRITE_LINES-1];
+
   // Stall and error settings
   int          aw_stall_percent = 0;
   int          w_stall_percent = 0;
@@ -131,6 +139,7 @@
     end
     if (!ended || remaining != 0) fail($sformatf("%s/writes.hex has no end line", case_dir));
     loaded = 1;
+    kept_loaded = 0;
     aw_count = 0;
     w_count = 0;
     wlast_count = 0;
@@ -138,6 +147,45 @@
     b_done = 0;
   endtask
 
+  task automatic load_kept(input string case_dir);
+    int burst;
+    int beat;
+    int remaining;
+    bit ended;
+    logic [3:0] kind;
+    for (int i = 0; i < MAX_WRITE_LINES; i++) lines[i] = '0;
+    $readmemh({case_dir, "/kept.hex"}, lines);
+    burst = 0;
+    beat = 0;
+    remaining = 0;
+    ended = 0;
+    for (int i = 0; i < MAX_WRITE_LINES && !ended; i++) begin
+      kind = lines[i][195:192];
+      case (kind)
+        4'd1: begin
+          if (remaining != 0 || burst >= headers || lines[i][191:184] != expect_length[burst])
+            fail($sformatf("kept.hex line %0d: burst %0d differs in length from writes.hex", i + 1, burst));
+          kept_address[burst] = lines[i][183:144];
+          remaining = int'(lines[i][191:184]) + 1;
+          burst++;
+        end
+        4'd2: begin
+          if (remaining == 0) fail($sformatf("kept.hex line %0d: beat outside a burst", i + 1));
+          kept_strobe[beat] = lines[i][143:128];
+          kept_data[beat] = lines[i][127:0];
+          remaining--;
+          beat++;
+        end
+        4'd3: ended = 1;
+        default: fail($sformatf("%s/kept.hex missing or bad at line %0d", case_dir, i + 1));
+      endcase
+    end
+    if (!ended || remaining != 0 || burst != headers || beat != write_beats)
+      fail($sformatf("%s/kept.hex has %0d bursts and %0d beats, writes.hex %0d and %0d", case_dir, burst, beat,
+                     headers, write_beats));
+    kept_loaded = 1;
+  endtask
+
   function automatic bit draw(input int percent);
     random_state = next_random(random_state);
     return (random_state % 100) < percent;
@@ -216,6 +264,26 @@
     chosen_other = -1;
   endtask
 
+  // Bursts first to last are expected as in writes.hex, or all of them as in kept.hex, decided by
+  // the palette record's address when it is offered
+  task automatic expect_kept(input int first, input int last);
+    if (!kept_loaded) fail("expected writes with the set before asked for, but kept.hex is not loaded");
+    choice_first = first;
+    choice_last = last;
+    choice_kept = 1;
+    chosen_other = -1;
+  endtask
+
+  task automatic take_kept(input int first, input int last);
+    for (int h = first; h <= last && h < headers; h++) begin
+      expect_address[h] = kept_address[h];
+      for (int beat = expect_first_beat[h]; beat <= expect_first_beat[h] + int'(expect_length[h]); beat++) begin
+        expect_data[beat] = kept_data[beat];
+        expect_strobe[beat] = kept_strobe[beat];
+      end
+    end
+  endtask
+
   task automatic hold_w(input int cycles);
     w_hold = cycles;
   endtask
@@ -243,12 +311,18 @@
       // Base set of a chosen frame
       if (awvalid === 1'b1 && aw_count == choice_first) begin
         chosen_other = 0;
-        if (awaddr !== expect_address[aw_count]
+        if (choice_kept) begin
+          if (awaddr !== expect_address[aw_count] && awaddr === kept_address[aw_count]) begin
+            take_kept(choice_first, choice_last);
+            chosen_other = 1;
+          end
+        end else if (awaddr !== expect_address[aw_count]
             && awaddr === expect_address[aw_count] - choice_expected[119:80] + choice_other[119:80]) begin
           rebase_bursts(choice_first, choice_last, choice_expected, choice_other);
           chosen_other = 1;
         end
         choice_first = -1;
+        choice_kept = 0;
       end
 
       // Address channel
diff -ruN a/tb/fbc_tb_pkg.sv b/tb/fbc_tb_pkg.sv
--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -25,6 +25,7 @@
   localparam logic [11:0] REG_BLOCK_COUNT = 12'h028;
   localparam logic [11:0] REG_FRAME_COUNT = 12'h02C;
   localparam logic [11:0] REG_PARAMS = 12'h030;
+  localparam logic [11:0] REG_CODING = 12'h034;
 
   function automatic bit core_register(input logic [11:0] address);
     return address inside {REG_STATUS, REG_ERROR, REG_ERROR_COUNT, REG_BLOCK_COUNT, REG_FRAME_COUNT};
@@ -35,6 +36,10 @@
   localparam int STATUS_GENERATION = 2;
   localparam int STATUS_AXI_ERROR = 3;
 
+  // CODING values
+  localparam logic [1:0] CODING_PALETTE_OFF = 2'd1;
+  localparam logic [1:0] CODING_DELTA_OFF = 2'd2;
+
   // Our own xorshift draws give the same stalls in every simulator and are
   // untouched when a simulator reseeds its own generator.
   function automatic logic [31:0] next_random(input logic [31:0] state);
