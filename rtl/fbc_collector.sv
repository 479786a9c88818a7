// Frequency collector and frame-end ranker.
// Each accepted sub-block gives one sample, which is looked up in a fully associative table in one
// cycle, where a hit counts the entry up and a miss overwrites the victim. The victim comes from a
// two-stage minimum search that advances only on taken samples, so it reflects the table as it
// stood two samples earlier. At frame end the same search looks for the largest count and hands
// the entries to the palette one every two cycles, which leaves the table empty.

module fbc_collector
  import fbc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  c0_valid,
  input  logic [127:0]          c0_data,
  input  logic [3:0]            c0_subblock,

  input  logic                  rank_start,
  output logic                  palette_load_valid,
  output logic [INDEX_BITS-1:0] palette_load_entry,
  output logic [31:0]           palette_load_value,
  output logic                  palette_load_entry_valid,
  output logic                  rank_done,
  output logic                  collector_busy
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_ENTRIES = (PALETTE_ENTRIES + QUARTERS - 1) / QUARTERS;
  localparam int CANDIDATES = (PALETTE_ENTRIES + 3) / 4;
  localparam logic [COUNT_BITS-1:0] COUNT_MAX = '1;

  logic ranking;
  logic rank_phase;
  logic load_pending;
  logic [INDEX_BITS-1:0] rank_entry;
  logic rank_last;
  logic search_advance;
  logic search_restart;

  // Sample register, one copy per quarter of the table
  logic        sample_valid;
  logic [31:0] sample_pixel [QUARTERS];

  // Frames start at sub-block 0 and hold whole blocks, so the low bits of the sub-block number
  // equal the sample count modulo four.
  logic [31:0] c0_pixel;

  assign c0_pixel = c0_data[32*c0_subblock[1:0] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= c0_valid;
    end
  end

  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_sample
    always_ff @(posedge clk) begin
      sample_pixel[quarter] <= c0_pixel;
    end
  end

  // Table
  logic [PALETTE_ENTRIES-1:0]                 entry_valid;
  logic [PALETTE_ENTRIES-1:0][31:0]           entry_value;
  logic [PALETTE_ENTRIES-1:0][COUNT_BITS-1:0] entry_count;
  logic [PALETTE_ENTRIES-1:0]                 entry_match;
  logic [PALETTE_ENTRIES-1:0]                 selected;
  logic [PALETTE_ENTRIES-1:0]                 select_now;
  logic                                       sample_hit;

  assign sample_hit = sample_valid && (|entry_match);

  // The compare reads the table registers, so a sample equal to the value written one cycle
  // earlier hits that entry. The count update is ordered so that the table-wide hit, which
  // settles last, picks between two values prepared in each entry.
  for (genvar entry = 0; entry < PALETTE_ENTRIES; entry++) begin : g_entry
    localparam int QUARTER = entry / QUARTER_ENTRIES;

    logic                  remove;
    logic                  victim_ready;
    logic [COUNT_BITS-1:0] count_next;
    logic [COUNT_BITS-1:0] count_on_hit;
    logic [COUNT_BITS-1:0] count_on_miss;

    assign entry_match[entry] = entry_valid[entry] && (entry_value[entry] == sample_pixel[QUARTER]);
    assign remove = ranking && rank_phase && select_now[entry];
    assign victim_ready = sample_valid && selected[entry];

    assign count_next = (entry_count[entry] == COUNT_MAX) ? COUNT_MAX : entry_count[entry] + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (remove) begin
        entry_valid[entry] <= 1'b0;
      end else if (victim_ready && !sample_hit) begin
        entry_valid[entry] <= 1'b1;
      end
    end

    // Entry 0 is the victim of almost every miss on the workload, so its clock runs free.
    if (entry == 0) begin : g_free
      logic [COUNT_BITS-1:0] count_kept;

      assign count_kept = remove ? '0 : entry_count[entry];
      assign count_on_hit = entry_match[entry] ? count_next : count_kept;
      assign count_on_miss = victim_ready ? COUNT_BITS'(1) : count_kept;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          entry_count[entry] <= '0;
        end else begin
          entry_count[entry] <= sample_hit ? count_on_hit : count_on_miss;
        end
      end

      always_ff @(posedge clk) begin
        if (victim_ready && !sample_hit) begin
          entry_value[entry] <= sample_pixel[QUARTER];
        end
      end
    end else begin : g_gated
      logic count_load;
      logic count_clk;
      logic value_clk;

      // A count loads on its hit, as the victim of a miss, or when ranking takes it out, and
      // only in that case does it clear.
      assign count_on_hit = entry_match[entry] ? count_next : '0;
      assign count_on_miss = COUNT_BITS'(victim_ready);
      assign count_load = remove | (sample_hit ? entry_match[entry] : victim_ready);

      fbc_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
      );

      always_ff @(posedge count_clk) begin
        if (!rst_n) begin
          entry_count[entry] <= '0;
        end else begin
          entry_count[entry] <= sample_hit ? count_on_hit : count_on_miss;
        end
      end

      fbc_clock_gate u_value_gate (
        .clk         (clk),
        .enable      (victim_ready && !sample_hit),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
      );

      always_ff @(posedge value_clk) begin
        entry_value[entry] <= sample_pixel[QUARTER];
      end
    end
  end

  // Search stage 1, best of each four entries
  // Invalid entries always hold count 0, so the least count finds an invalid entry first. While
  // ranking, the search looks for the largest count instead, and invalid and already ranked
  // entries come last.
  logic [CANDIDATES-1:0][COUNT_BITS-1:0] candidate_key;
  logic [CANDIDATES-1:0][1:0]            candidate_index;

  assign search_advance = sample_valid || ranking;

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    logic [3:0][COUNT_BITS-1:0] member_key;
    logic [1:0]                 member_index;
    logic [COUNT_BITS-1:0]      member_best;

    for (genvar member = 0; member < 4; member++) begin : g_member
      if (4 * candidate + member < PALETTE_ENTRIES) begin : g_used
        assign member_key[member] = entry_count[4*candidate+member];
      end else begin : g_unused
        assign member_key[member] = {COUNT_BITS{!ranking}};
      end
    end

    fbc_search_tree #(
      .ENTRIES  (4),
      .KEY_BITS (COUNT_BITS)
    ) u_tree (
      .find_max   (ranking),
      .keys       (member_key),
      .best_index (member_index),
      .best_key   (member_best)
    );

    always_ff @(posedge clk) begin
      if (!rst_n || search_restart) begin
        candidate_key[candidate] <= '0;
        candidate_index[candidate] <= '0;
      end else if (search_advance) begin
        candidate_key[candidate] <= member_best;
        candidate_index[candidate] <= member_index;
      end
    end
  end

  // Search stage 2, best candidate
  logic [CANDIDATES-1:0] candidate_winner;
  logic [CANDIDATES-1:0] candidate_counted;
  logic                  selected_found;

  fbc_search_pairs #(
    .ENTRIES  (CANDIDATES),
    .KEY_BITS (COUNT_BITS)
  ) u_pairs (
    .find_max (ranking),
    .keys     (candidate_key),
    .winner   (candidate_winner)
  );

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_counted
    assign candidate_counted[candidate] = |candidate_key[candidate];
  end

  for (genvar entry = 0; entry < PALETTE_ENTRIES; entry++) begin : g_select
    assign select_now[entry] = candidate_winner[entry/4] && (candidate_index[entry/4] == 2'(entry % 4));
  end

  // A restart leaves entry 0 selected, the victim of the first two samples after a clear.
  always_ff @(posedge clk) begin
    if (!rst_n || search_restart) begin
      selected <= PALETTE_ENTRIES'(1);
      selected_found <= 1'b0;
    end else if (search_advance) begin
      selected <= select_now;
      selected_found <= |(candidate_winner & candidate_counted);
    end
  end

  // Rank control
  // Phase 0 loads stage 1, phase 1 takes the winner out of the table, and the cycle after that
  // reads its value for the palette.
  assign rank_last = rank_entry == INDEX_BITS'(PALETTE_ENTRIES - 1);
  assign search_restart = load_pending && rank_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ranking <= 1'b0;
      rank_phase <= 1'b0;
      load_pending <= 1'b0;
      rank_done <= 1'b0;
    end else begin
      if (rank_start && !ranking) begin
        ranking <= 1'b1;
      end else if (search_restart) begin
        ranking <= 1'b0;
      end
      rank_phase <= ranking && !rank_phase;
      load_pending <= ranking && rank_phase;
      rank_done <= search_restart;
    end
  end

  assign collector_busy = ranking || rank_done;

  // Palette load
  logic [31:0] selected_value;

  always_comb begin
    selected_value = '0;
    for (int entry = 0; entry < PALETTE_ENTRIES; entry++) begin
      selected_value = selected_value | (entry_value[entry] & {32{selected[entry]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      palette_load_valid <= 1'b0;
    end else begin
      palette_load_valid <= load_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rank_start && !ranking) begin
      rank_entry <= '0;
    end else if (load_pending) begin
      rank_entry <= rank_entry + 1'b1;
    end
  end

  logic load_clk;

  fbc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_pending),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    palette_load_entry <= rank_entry;
    palette_load_value <= selected_value;
    palette_load_entry_valid <= selected_found;
  end

endmodule
