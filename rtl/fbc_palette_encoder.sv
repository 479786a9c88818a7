// Palette registers and the per-pixel palette compare.
// Each cycle the four pixels of the C0 beat are compared against every valid palette entry and
// the match vectors are registered. The next stage turns each vector into an index, and the
// largest index of the sub-block into its width class. The palette is written only through the
// load port while no beat is in flight, and the writer reads it back four entries a beat.

module fbc_palette_encoder
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        c0_valid,
  input  logic [127:0]                c0_data,
  input  logic [3:0]                  c0_subblock,
  input  logic [1:0]                  c0_slot,

  input  logic                        palette_load_valid,
  input  logic [INDEX_BITS-1:0]       palette_load_entry,
  input  logic [31:0]                 palette_load_value,
  input  logic                        palette_load_entry_valid,

  output logic                        enc_valid,
  output logic [3:0]                  enc_subblock,
  output logic [1:0]                  enc_slot,
  output logic [4*INDEX_BITS-1:0]     enc_indices,
  output logic                        enc_hit,
  output logic [1:0]                  enc_class,

  input  logic [RECORD_BEAT_BITS-1:0] record_beat,
  output logic [127:0]                record_data,

  output logic                        encoder_idle
);

  localparam int QUARTERS = 4;
  localparam int QUARTER_ENTRIES = (PALETTE_ENTRIES + QUARTERS - 1) / QUARTERS;

  logic [PALETTE_ENTRIES-1:0]       palette_valid;
  logic [PALETTE_ENTRIES-1:0][31:0] palette_value;
  logic [PALETTE_ENTRIES-1:0]       pixel_match [SUBBLOCK_PIXELS];

  // Palette entries with their comparators, grouped by quarter of the array
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
    for (genvar member = 0; member < QUARTER_ENTRIES; member++) begin : g_entry
      localparam int ENTRY = quarter * QUARTER_ENTRIES + member;

      if (ENTRY < PALETTE_ENTRIES) begin : g_used
        logic load;
        logic value_clk;

        assign load = palette_load_valid && (palette_load_entry == INDEX_BITS'(ENTRY));

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            palette_valid[ENTRY] <= 1'b0;
          end else if (load) begin
            palette_valid[ENTRY] <= palette_load_entry_valid;
          end
        end

        fbc_clock_gate u_value_gate (
          .clk         (clk),
          .enable      (load),
          .test_enable (scan_en),
          .gated_clk   (value_clk)
        );

        always_ff @(posedge value_clk) begin
          palette_value[ENTRY] <= palette_load_value;
        end

        for (genvar pixel = 0; pixel < SUBBLOCK_PIXELS; pixel++) begin : g_pixel
          assign pixel_match[pixel][ENTRY] = palette_valid[ENTRY] && (palette_value[ENTRY] == c0_data[32*pixel +: 32]);
        end
      end
    end
  end

  // C1 registers
  logic                       c1_valid;
  logic [3:0]                 c1_subblock;
  logic [1:0]                 c1_slot;
  logic [PALETTE_ENTRIES-1:0] c1_match [SUBBLOCK_PIXELS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_subblock <= c0_subblock;
    c1_slot <= c0_slot;
    c1_match <= pixel_match;
  end

  // Index encode
  // Palette values are distinct, so at most one bit of a match vector is set.
  logic [SUBBLOCK_PIXELS-1:0] pixel_hit;
  logic [SUBBLOCK_PIXELS-1:0] pixel_above_one;
  logic [SUBBLOCK_PIXELS-1:0] pixel_above_two;
  logic [SUBBLOCK_PIXELS-1:0] pixel_above_four;
  logic [4*INDEX_BITS-1:0]    pixel_indices;

  always_comb begin
    pixel_indices = '0;
    for (int pixel = 0; pixel < SUBBLOCK_PIXELS; pixel++) begin
      for (int entry = 0; entry < PALETTE_ENTRIES; entry++) begin
        pixel_indices[INDEX_BITS*pixel +: INDEX_BITS] = pixel_indices[INDEX_BITS*pixel +: INDEX_BITS] | (INDEX_BITS'(entry) & {INDEX_BITS{c1_match[pixel][entry]}});
      end
    end
  end

  for (genvar pixel = 0; pixel < SUBBLOCK_PIXELS; pixel++) begin : g_class
    assign pixel_hit[pixel] = |c1_match[pixel];
    assign pixel_above_one[pixel] = |c1_match[pixel][PALETTE_ENTRIES-1:1];
    assign pixel_above_two[pixel] = |c1_match[pixel][PALETTE_ENTRIES-1:2];
    assign pixel_above_four[pixel] = |c1_match[pixel][PALETTE_ENTRIES-1:4];
  end

  // Width class
  logic       subblock_hit;
  logic [1:0] subblock_class;

  assign subblock_hit = &pixel_hit;

  always_comb begin
    if (!subblock_hit || |pixel_above_four) begin
      subblock_class = 2'd3;
    end else if (|pixel_above_two) begin
      subblock_class = 2'd2;
    end else if (|pixel_above_one) begin
      subblock_class = 2'd1;
    end else begin
      subblock_class = 2'd0;
    end
  end

  // C2 registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enc_valid <= 1'b0;
    end else begin
      enc_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    enc_subblock <= c1_subblock;
    enc_slot <= c1_slot;
    enc_indices <= pixel_indices;
    enc_hit <= subblock_hit;
    enc_class <= subblock_class;
  end

  assign encoder_idle = !c1_valid && !enc_valid;

  // Palette record, four entries a beat, invalid entries read as zero
  always_comb begin
    record_data = '0;
    for (int word = 0; word < 4; word++) begin
      for (int beat = 0; beat < RECORD_BEATS; beat++) begin
        if (record_beat == RECORD_BEAT_BITS'(beat) && 4 * beat + word < PALETTE_ENTRIES) begin
          record_data[32*word +: 32] = palette_valid[4*beat+word] ? palette_value[4*beat+word] : '0;
        end
      end
    end
  end

endmodule
