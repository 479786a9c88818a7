// Coding choice and metadata word.
// The palette index bits and the hit flags are summed over the block as its classes arrive in C3,
// and with the last class the smallest allowed coding is chosen against the delta widths, which are
// ready in the same cycle. Each generation keeps the coding restriction that its frame took with the
// committed set, so a frame's tail is coded under its own value while the next frame runs. The metadata word with the block index goes into a four-entry queue that the
// packer takes in block order.

module fbc_mode_select
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        c0_valid,
  input  logic [3:0]  c0_subblock,
  input  logic [23:0] c0_block_index,
  input  logic        c0_generation,

  input  logic        enc_valid,
  input  logic [3:0]  enc_subblock,
  input  logic        enc_hit,
  input  logic [1:0]  enc_class,

  input  logic [15:0] delta_widths,

  input  logic        frame_start,
  input  logic        generation,
  input  logic        commit_offer,
  input  logic [1:0]  committed_coding,

  output logic        descriptor_valid,
  output logic [63:0] descriptor_meta,
  input  logic        descriptor_take
);

  logic [23:0] block_index;
  logic        block_generation;

  logic [6:0]  index_bits_sum;
  logic        all_hit;
  logic [29:0] classes;

  logic        block_end;
  logic [2:0]  class_width;
  logic [6:0]  final_index_bits;
  logic        final_hit;
  logic [31:0] final_classes;
  logic [4:0]  palette_beats;
  logic [5:0]  delta_width_sum;
  logic [11:0] delta_bits_rounded;
  logic [4:0]  delta_beats;
  logic [1:0]  frame_coding [2];
  logic [1:0]  block_coding;
  logic        palette_allowed;
  logic        delta_allowed;
  logic [1:0]  coding;
  logic [4:0]  beats;
  logic [31:0] coding_info;
  logic [63:0] meta_word;

  logic [3:0][63:0] queue;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;

  // Block index and generation, held from the block's last input beat
  logic block_clk;

  fbc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (c0_valid && c0_subblock == 4'd15),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_index <= c0_block_index;
    block_generation <= c0_generation;
  end

  // Coding restriction of each generation, taken at its frame start as the writer takes the bases
  for (genvar g = 0; g < 2; g++) begin : g_frame_coding
    logic [1:0] set_coding;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        set_coding <= 2'b00;
      end else if (frame_start && generation == 1'(g)) begin
        set_coding <= commit_offer ? committed_coding : frame_coding[1 - g];
      end
    end

    assign frame_coding[g] = set_coding;
  end

  assign block_coding = frame_coding[block_generation];
  assign palette_allowed = ~block_coding[0];
  assign delta_allowed = ~block_coding[1];

  // Palette sums in C3
  always_comb begin
    case (enc_class)
      2'd0: class_width = 3'd0;
      2'd1: class_width = 3'd1;
      2'd2: class_width = 3'd2;
      default: class_width = 3'(INDEX_BITS);
    endcase
  end

  assign block_end = enc_valid && (enc_subblock == 4'd15);
  assign final_index_bits = index_bits_sum + 7'(class_width);
  assign final_hit = all_hit && enc_hit;
  assign final_classes = {enc_class, classes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_bits_sum <= '0;
      all_hit <= 1'b1;
    end else if (enc_valid) begin
      index_bits_sum <= block_end ? 7'd0 : final_index_bits;
      all_hit <= block_end ? 1'b1 : final_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (enc_valid) begin
      classes <= final_classes[31:2];
    end
  end

  // Beats of each coding: four indices a sub-block, and 32 + 63 pixels of delta fields
  assign palette_beats = 5'((final_index_bits + 7'd31) >> 5);

  assign delta_width_sum = 6'(delta_widths[3:0]) + 6'(delta_widths[7:4])
                           + 6'(delta_widths[11:8]) + 6'(delta_widths[15:12]);
  assign delta_bits_rounded = ({delta_width_sum, 6'd0} - 12'(delta_width_sum)) + 12'd159;
  assign delta_beats = delta_bits_rounded[11:7];

  // Choice among the allowed codings, palette first on a tie
  always_comb begin
    if (palette_allowed && final_hit && (palette_beats <= delta_beats || !delta_allowed)) begin
      coding = CODING_PALETTE;
      beats = palette_beats;
      coding_info = final_classes;
    end else if (delta_allowed && delta_beats < 5'd16) begin
      coding = CODING_DELTA;
      beats = delta_beats;
      coding_info = {16'd0, delta_widths};
    end else begin
      coding = CODING_RAW;
      beats = 5'd16;
      coding_info = '0;
    end
  end

  assign meta_word = {block_index, coding_info, block_generation, beats, coding};

  // Descriptor queue
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic entry_clk;

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (block_end && queue_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[i] <= meta_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (block_end) begin
        queue_write <= queue_write + 2'd1;
      end
      if (descriptor_take) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(block_end) - 3'(descriptor_take);
    end
  end

  assign descriptor_valid = (queue_count != 3'd0);
  assign descriptor_meta = queue[queue_read];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(block_end && queue_count == 3'd4 && !descriptor_take));
      assert (!(descriptor_take && !descriptor_valid));
    end
  end

endmodule
