// Render back-end model, drives the pixel stream from stim.hex
module fbc_tb_stream
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata = '0,
  output logic         tvalid = 1'b0,
  output logic         tlast = 1'b0,
  output logic [24:0]  tuser = '0,
  input  logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [152:0] stim [0:MAX_STIM_BEATS-1];
  logic [31:0]  count_line [0:0];

  int beats = 0;
  int blocks = 0;
  int frames = 0;
  int frame_first [0:MAX_FRAMES];
  bit loaded = 0;

  // Progress, restarted by every core reset because the back-end shares it
  bit     running = 0;
  int     next_beat = 0;
  int     accepted = 0;
  int     hold_at = MAX_STIM_BEATS;
  longint cycle = 0;
  longint accept_cycle [0:MAX_STIM_BEATS-1];

  // Stall and error settings
  int          gap_percent = 0;
  int          tlast_drop_block = -1;
  int          tlast_extra_block = -1;
  logic [31:0] random_state = seed_state(0, 1);

  task automatic fail(input string message);
    $display("%0t: stream: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    forever #1;
  endtask

  // Read a case and find its frames
  task automatic load(input string case_dir);
    count_line[0] = '0;
    for (int i = 0; i < MAX_STIM_BEATS; i++) stim[i] = '0;
    $readmemh({case_dir, "/counts.hex"}, count_line);
    beats = int'(count_line[0]);
    if (beats <= 0 || beats > MAX_STIM_BEATS || beats % 16 != 0)
      fail($sformatf("%s/counts.hex missing or bad (%0d beats)", case_dir, beats));
    $readmemh({case_dir, "/stim.hex"}, stim);
    blocks = beats / 16;
    frames = 0;
    frame_first[0] = 0;
    for (int block = 0; block < blocks; block++) begin
      if (stim[16 * block][152] === 1'b1) begin
        frames++;
        if (frames > MAX_FRAMES - 1) fail("too many frames");
        frame_first[frames] = 16 * (block + 1);
      end
    end
    if (frame_first[frames] != beats) begin
      frames++;
      frame_first[frames] = beats;
    end
    for (int i = 0; i < beats; i++)
      if ($isunknown(stim[i])) fail($sformatf("%s/stim.hex line %0d unreadable", case_dir, i + 1));
    loaded = 1;
    next_beat = 0;
    accepted = 0;
    hold_at = MAX_STIM_BEATS;
  endtask

  function automatic bit draw(input int percent);
    random_state = next_random(random_state);
    return (random_state % 100) < percent;
  endfunction

  function automatic logic beat_last(input int beat);
    int block;
    int position;
    block = beat / 16;
    position = beat % 16;
    if (block == tlast_drop_block && position == 15) return 1'b0;
    if (block == tlast_extra_block && position == 5) return 1'b1;
    return position == 15;
  endfunction

  // Mean cycles per accepted block of one frame, first to last beat
  function automatic real frame_block_cycles(input int frame);
    int first;
    int last;
    first = frame_first[frame];
    last = frame_first[frame + 1] - 1;
    return real'(accept_cycle[last] - accept_cycle[first] + 1) / real'((last - first + 1) / 16);
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;

    if (tvalid && tready) begin
      accept_cycle[next_beat] = cycle;
      next_beat = next_beat + 1;
      accepted = accepted + 1;
      tvalid <= 1'b0;
    end

    // The back-end restarts with the core, presenting its first beat during
    // reset so that any transfer accepted in reset is seen.
    if (!rst_n) begin
      next_beat = 0;
      accepted = 0;
      if (running && loaded) begin
        tvalid <= 1'b1;
        tdata <= stim[0][127:0];
        tuser <= stim[0][152:128];
        tlast <= beat_last(0);
      end else begin
        tvalid <= 1'b0;
      end
    end else if (!(tvalid && !tready)) begin
      random_state = next_random(random_state);
      if (running && loaded && next_beat < beats && next_beat < hold_at && !draw(gap_percent)) begin
        tvalid <= 1'b1;
        tdata <= stim[next_beat][127:0];
        tuser <= stim[next_beat][152:128];
        tlast <= beat_last(next_beat);
      end else begin
        tvalid <= 1'b0;
        tdata <= {4{random_state}};
        tlast <= random_state[3];
        tuser <= random_state[28:4];
      end
    end
  end

endmodule
