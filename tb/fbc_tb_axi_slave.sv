// Memory fabric model, checks every AXI write against writes.hex
module fbc_tb_axi_slave
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp = 2'b00,
  output logic         bvalid,
  input  logic         bready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [195:0] lines [0:MAX_WRITE_LINES-1];

  // Expected bursts and beats
  int           headers = 0;
  int           write_beats = 0;
  logic [39:0]  expect_address [0:MAX_WRITE_LINES-1];
  logic [7:0]   expect_length [0:MAX_WRITE_LINES-1];
  int           expect_first_beat [0:MAX_WRITE_LINES-1];
  logic [127:0] expect_data [0:MAX_WRITE_LINES-1];
  logic [15:0]  expect_strobe [0:MAX_WRITE_LINES-1];
  bit           expect_last [0:MAX_WRITE_LINES-1];
  bit           loaded = 0;

  // Progress, restarted by every core reset because the fabric shares it
  int     aw_count = 0;
  int     w_count = 0;
  int     wlast_count = 0;
  int     b_issued = 0;
  int     b_done = 0;
  int     b_wait = 0;
  int     error_responses = 0;

  // Cycle of each metadata beat, where a block completes
  longint cycle = 0;
  int     meta_beats = 0;
  longint meta_cycle [0:MAX_BLOCKS-1];

  // A frame whose base set is read from its first address
  int           choice_first = -1;
  int           choice_last = -1;
  logic [119:0] choice_expected;
  logic [119:0] choice_other;
  int           chosen_other = -1;

  // The same writes with some frames at the set of the frame before, CODING included, from
  // kept.hex. Each burst has the length of its counterpart in writes.hex.
  bit           kept_loaded = 0;
  bit           choice_kept = 0;
  logic [39:0]  kept_address [0:MAX_WRITE_LINES-1];
  logic [127:0] kept_data [0:MAX_WRITE_LINES-1];
  logic [15:0]  kept_strobe [0:MAX_WRITE_LINES-1];

  // Stall and error settings
  int          aw_stall_percent = 0;
  int          w_stall_percent = 0;
  int          b_delay_max = 0;
  int          error_every = 0;
  int          w_hold = 0;
  bit          checking = 0;
  logic [31:0] random_state = seed_state(0, 2);

  // Handshake stability
  bit           aw_waiting = 0;
  logic [47:0]  aw_held = '0;
  bit           w_waiting = 0;
  logic [144:0] w_held = '0;

  logic awready_drive = 1'b1;
  logic wready_drive = 1'b1;
  logic bvalid_drive = 1'b0;
  logic bvalid_next = 1'b0;

  // Ready and valid stay high while the fabric is in reset, so that any
  // transfer that the block completes in reset is counted.
  assign awready = rst_n ? awready_drive : 1'b1;
  assign wready = rst_n ? wready_drive : 1'b1;
  assign bvalid = rst_n ? bvalid_drive : 1'b1;
  assign bid = 4'd0;

  task automatic fail(input string message);
    $display("%0t: axi: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    forever #1;
  endtask

  // Read writes.hex into bursts and beats
  task automatic load(input string case_dir);
    int remaining;
    bit ended;
    logic [3:0] kind;
    for (int i = 0; i < MAX_WRITE_LINES; i++) lines[i] = '0;
    $readmemh({case_dir, "/writes.hex"}, lines);
    headers = 0;
    write_beats = 0;
    remaining = 0;
    ended = 0;
    for (int i = 0; i < MAX_WRITE_LINES && !ended; i++) begin
      kind = lines[i][195:192];
      case (kind)
        4'd1: begin
          if (remaining != 0) fail($sformatf("writes.hex line %0d: burst before the last one ended", i + 1));
          expect_length[headers] = lines[i][191:184];
          expect_address[headers] = lines[i][183:144];
          expect_first_beat[headers] = write_beats;
          remaining = int'(lines[i][191:184]) + 1;
          headers++;
        end
        4'd2: begin
          if (remaining == 0) fail($sformatf("writes.hex line %0d: beat outside a burst", i + 1));
          expect_strobe[write_beats] = lines[i][143:128];
          expect_data[write_beats] = lines[i][127:0];
          remaining--;
          expect_last[write_beats] = remaining == 0;
          write_beats++;
        end
        4'd3: ended = 1;
        default: fail($sformatf("%s/writes.hex missing or bad at line %0d", case_dir, i + 1));
      endcase
    end
    if (!ended || remaining != 0) fail($sformatf("%s/writes.hex has no end line", case_dir));
    loaded = 1;
    kept_loaded = 0;
    aw_count = 0;
    w_count = 0;
    wlast_count = 0;
    b_issued = 0;
    b_done = 0;
  endtask

  task automatic load_kept(input string case_dir);
    int burst;
    int beat;
    int remaining;
    bit ended;
    logic [3:0] kind;
    for (int i = 0; i < MAX_WRITE_LINES; i++) lines[i] = '0;
    $readmemh({case_dir, "/kept.hex"}, lines);
    burst = 0;
    beat = 0;
    remaining = 0;
    ended = 0;
    for (int i = 0; i < MAX_WRITE_LINES && !ended; i++) begin
      kind = lines[i][195:192];
      case (kind)
        4'd1: begin
          if (remaining != 0 || burst >= headers || lines[i][191:184] != expect_length[burst])
            fail($sformatf("kept.hex line %0d: burst %0d differs in length from writes.hex", i + 1, burst));
          kept_address[burst] = lines[i][183:144];
          remaining = int'(lines[i][191:184]) + 1;
          burst++;
        end
        4'd2: begin
          if (remaining == 0) fail($sformatf("kept.hex line %0d: beat outside a burst", i + 1));
          kept_strobe[beat] = lines[i][143:128];
          kept_data[beat] = lines[i][127:0];
          remaining--;
          beat++;
        end
        4'd3: ended = 1;
        default: fail($sformatf("%s/kept.hex missing or bad at line %0d", case_dir, i + 1));
      endcase
    end
    if (!ended || remaining != 0 || burst != headers || beat != write_beats)
      fail($sformatf("%s/kept.hex has %0d bursts and %0d beats, writes.hex %0d and %0d", case_dir, burst, beat,
                     headers, write_beats));
    kept_loaded = 1;
  endtask

  function automatic bit draw(input int percent);
    random_state = next_random(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic bit complete();
    return aw_count == headers && w_count == write_beats && b_done == headers;
  endfunction

  // Metadata writes among the bursts whose address has been taken
  function automatic int meta_writes_seen();
    int count;
    count = 0;
    for (int h = 0; h < aw_count; h++)
      if (expect_strobe[expect_first_beat[h]] != 16'hffff) count++;
    return count;
  endfunction

  // True when the bursts seen so far end exactly after a metadata write
  function automatic bit at_block_boundary();
    if (aw_count == 0) return 1;
    if (w_count != expect_first_beat[aw_count - 1] + int'(expect_length[aw_count - 1]) + 1) return 0;
    if (b_done != aw_count) return 0;
    return expect_strobe[expect_first_beat[aw_count - 1]] != 16'hffff;
  endfunction

  // First burst of the frame that follows this many blocks, its palette record
  function automatic int frame_first_burst(input int blocks_before);
    int seen;
    seen = 0;
    for (int h = 0; h < headers && seen < blocks_before; h++) begin
      if (expect_strobe[expect_first_beat[h]] != 16'hffff) seen++;
      if (seen == blocks_before) return h + 1;
    end
    return blocks_before == 0 ? 0 : headers;
  endfunction

  // Moves the expected writes of bursts first to last, which begin with a
  // palette record, from one base set to another. A metadata word changes
  // byte lanes with bit 3 of its address.
  task automatic rebase_bursts(input int first, input int last, input logic [119:0] from,
                               input logic [119:0] to);
    int beat;
    for (int h = first; h <= last && h < headers; h++) begin
      beat = expect_first_beat[h];
      if (h == first) begin
        expect_address[h] = expect_address[h] - from[119:80] + to[119:80];
      end else if (expect_strobe[beat] != 16'hffff) begin
        expect_address[h] = expect_address[h] - from[79:40] + to[79:40];
        if (expect_address[h][3] && expect_strobe[beat] == 16'h00ff) begin
          expect_strobe[beat] = 16'hff00;
          expect_data[beat] = expect_data[beat] << 64;
        end else if (!expect_address[h][3] && expect_strobe[beat] == 16'hff00) begin
          expect_strobe[beat] = 16'h00ff;
          expect_data[beat] = expect_data[beat] >> 64;
        end
      end else begin
        expect_address[h] = expect_address[h] - from[39:0] + to[39:0];
      end
    end
  endtask

  // Moves the whole of a one-frame case
  task automatic rebase(input logic [119:0] from, input logic [119:0] to);
    rebase_bursts(0, headers - 1, from, to);
  endtask

  // Bursts first to last are expected at one base set, or all of them at the
  // other, decided by the palette record's address when it is offered
  task automatic expect_either(input int first, input int last, input logic [119:0] expected,
                               input logic [119:0] other);
    choice_first = first;
    choice_last = last;
    choice_expected = expected;
    choice_other = other;
    chosen_other = -1;
  endtask

  // Bursts first to last are expected as in writes.hex, or all of them as in kept.hex, decided by
  // the palette record's address when it is offered
  task automatic expect_kept(input int first, input int last);
    if (!kept_loaded) fail("expected writes with the set before asked for, but kept.hex is not loaded");
    choice_first = first;
    choice_last = last;
    choice_kept = 1;
    chosen_other = -1;
  endtask

  task automatic take_kept(input int first, input int last);
    for (int h = first; h <= last && h < headers; h++) begin
      expect_address[h] = kept_address[h];
      for (int beat = expect_first_beat[h]; beat <= expect_first_beat[h] + int'(expect_length[h]); beat++) begin
        expect_data[beat] = kept_data[beat];
        expect_strobe[beat] = kept_strobe[beat];
      end
    end
  endtask

  task automatic hold_w(input int cycles);
    w_hold = cycles;
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      meta_beats = 0;
      aw_count = 0;
      w_count = 0;
      wlast_count = 0;
      b_issued = 0;
      b_done = 0;
      b_wait = 0;
      aw_waiting = 0;
      w_waiting = 0;
      w_hold = 0;
      awready_drive <= 1'b1;
      wready_drive <= 1'b1;
      bvalid_drive <= 1'b0;
    end else begin
      if (checking && $isunknown({awvalid, wvalid, bready}))
        fail("awvalid, wvalid or bready unknown out of reset");

      // Base set of a chosen frame
      if (awvalid === 1'b1 && aw_count == choice_first) begin
        chosen_other = 0;
        if (choice_kept) begin
          if (awaddr !== expect_address[aw_count] && awaddr === kept_address[aw_count]) begin
            take_kept(choice_first, choice_last);
            chosen_other = 1;
          end
        end else if (awaddr !== expect_address[aw_count]
            && awaddr === expect_address[aw_count] - choice_expected[119:80] + choice_other[119:80]) begin
          rebase_bursts(choice_first, choice_last, choice_expected, choice_other);
          chosen_other = 1;
        end
        choice_first = -1;
        choice_kept = 0;
      end

      // Address channel
      if (aw_waiting && (awvalid !== 1'b1 || {awlen, awaddr} !== aw_held))
        fail($sformatf("AW %0d dropped or changed before awready", aw_count));
      if (awvalid && awready) begin
        if (!loaded || aw_count >= headers)
          fail($sformatf("unexpected AW addr %h len %0d after %0d bursts", awaddr, awlen, aw_count));
        if (awaddr !== expect_address[aw_count] || awlen !== expect_length[aw_count])
          fail($sformatf("AW %0d: expected addr %h len %0d, seen addr %h len %0d", aw_count,
                         expect_address[aw_count], expect_length[aw_count], awaddr, awlen));
        if (awid !== 4'd0 || awsize !== 3'b100 || awburst !== 2'b01 || awcache !== 4'b0011 || awprot !== 3'b000)
          fail($sformatf("AW %0d: constant fields id %h size %h burst %h cache %h prot %h", aw_count,
                         awid, awsize, awburst, awcache, awprot));
        aw_count = aw_count + 1;
      end
      aw_waiting = awvalid === 1'b1 && awready !== 1'b1;
      aw_held = {awlen, awaddr};

      // Data channel
      if (w_waiting && (wvalid !== 1'b1 || {wlast, wstrb, wdata} !== w_held))
        fail($sformatf("W beat %0d dropped or changed before wready", w_count));
      if (wvalid && wready) begin
        if (!loaded || w_count >= write_beats)
          fail($sformatf("unexpected W beat strb %h data %h after %0d beats", wstrb, wdata, w_count));
        if (wdata !== expect_data[w_count] || wstrb !== expect_strobe[w_count] || wlast !== expect_last[w_count])
          fail($sformatf("W beat %0d: expected strb %h last %0d data %h, seen strb %h last %0d data %h",
                         w_count, expect_strobe[w_count], expect_last[w_count], expect_data[w_count],
                         wstrb, wlast, wdata));
        w_count = w_count + 1;
        if (wlast) wlast_count = wlast_count + 1;
        if (wstrb != 16'hffff && meta_beats < MAX_BLOCKS) begin
          meta_cycle[meta_beats] = cycle;
          meta_beats = meta_beats + 1;
        end
      end
      w_waiting = wvalid === 1'b1 && wready !== 1'b1;
      w_held = {wlast, wstrb, wdata};

      // Responses, only for bursts whose address and last beat are both in
      bvalid_next = bvalid_drive;
      if (bvalid_drive && bready) begin
        b_done = b_done + 1;
        bvalid_next = 1'b0;
      end
      if (!bvalid_next && b_issued < aw_count && b_issued < wlast_count) begin
        if (b_wait <= 0) begin
          bvalid_next = 1'b1;
          if (error_every > 0 && b_issued % error_every == error_every - 1) begin
            bresp <= error_responses % 2 == 0 ? 2'b10 : 2'b11;
            error_responses = error_responses + 1;
          end else begin
            bresp <= 2'b00;
          end
          b_issued = b_issued + 1;
          random_state = next_random(random_state);
          b_wait = b_delay_max > 0 ? int'(random_state % (b_delay_max + 1)) : 0;
        end else begin
          b_wait = b_wait - 1;
        end
      end
      bvalid_drive <= bvalid_next;

      // Back-pressure for the next cycle
      if (w_hold > 0) w_hold = w_hold - 1;
      awready_drive <= !draw(aw_stall_percent);
      wready_drive <= w_hold == 0 && !draw(w_stall_percent);
    end
  end

endmodule
