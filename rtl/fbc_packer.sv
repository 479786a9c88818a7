// Output packer.
// A complete block is read once from the raw and index buffers, one sub-block a cycle, from the
// cycle after its last index word is written, and its coding arrives from the descriptor queue one
// cycle into that read. Each sub-block becomes a chunk of payload bits that is shifted to the
// running bit offset and merged into 128-bit beats, which pass through one output register into
// the staging ring. A block starts only when both rings have room, and its metadata word is
// written together with its last beat.

module fbc_packer
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         block_ready,
  input  logic [1:0]   block_slot,
  output logic         pass_start,
  output logic         pass_done,

  output logic         raw_read_enable,
  output logic [5:0]   raw_read_address,
  input  logic [127:0] raw_read_data,

  output logic         index_read_enable,
  output logic [4:0]   index_read_address,
  input  logic [45:0]  index_read_data,

  input  logic         descriptor_valid,
  input  logic [63:0]  descriptor_meta,
  output logic         descriptor_take,

  output logic         stage_write_enable,
  output logic [5:0]   stage_write_address,
  output logic [127:0] stage_write_data,

  output logic         meta_write_enable,
  output logic [6:0]   meta_write_address,
  output logic [63:0]  meta_write_data,

  output logic [6:0]   stage_write_pointer,
  output logic [7:0]   meta_write_pointer,
  input  logic [6:0]   stage_read_pointer,
  input  logic [7:0]   meta_read_pointer
);

  localparam int FIELD_BITS = 4 * INDEX_BITS + 2;
  localparam int RING_BEATS = 64;
  localparam int BLOCK_BEATS = 16;

  // Read pass

  logic       pass_active;
  logic [3:0] pass_subblock;
  logic [1:0] pass_slot;
  logic       room;
  logic [3:0] read_subblock;
  logic [1:0] read_slot;
  logic [6:0] stage_reserve;
  logic [7:0] meta_reserve;
  logic [6:0] stage_used;
  logic [7:0] meta_used;

  assign pass_start = block_ready && !pass_active && room;
  assign pass_done = pass_active && (pass_subblock == 4'd15);

  assign read_subblock = pass_active ? pass_subblock : 4'd0;
  assign read_slot = pass_active ? pass_slot : block_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_subblock <= '0;
    end else if (pass_start) begin
      pass_active <= 1'b1;
      pass_subblock <= 4'd1;
    end else if (pass_active) begin
      pass_active <= !pass_done;
      pass_subblock <= pass_subblock + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_slot <= block_slot;
    end
  end

  assign raw_read_enable = pass_active || pass_start;
  assign raw_read_address = {read_slot, read_subblock};

  if (INDEX_WORD_PAIRS != 0) begin : g_read_pairs
    assign index_read_enable = raw_read_enable && !read_subblock[0];
    assign index_read_address = {read_slot, read_subblock[3:1]};
  end else begin : g_read_singles
    assign index_read_enable = raw_read_enable;
    assign index_read_address = {read_slot[0], read_subblock};
  end

  // Ring room. Each block reserves a raw block's beats when it starts and gives back what its
  // coding does not use once the descriptor is known. The room flag may be one cycle stale,
  // which is safe because passes start at least 16 cycles apart and pointers only advance.
  assign stage_used = stage_reserve - stage_read_pointer;
  assign meta_used = meta_reserve - meta_read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (stage_used <= 7'(RING_BEATS - BLOCK_BEATS)) && (meta_used < 8'd128);
    end
  end

  // Stage A: read data and block constants

  logic       a_valid;
  logic [3:0] a_subblock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= raw_read_enable;
    end
  end

  always_ff @(posedge clk) begin
    a_subblock <= read_subblock;
  end

  assign descriptor_take = a_valid && (a_subblock == 4'd0);

  logic [1:0]  descriptor_coding;
  logic [4:0]  descriptor_beats;
  logic [3:0]  descriptor_width [4];
  logic [5:0]  descriptor_width_sum;

  assign descriptor_coding = descriptor_meta[1:0];
  assign descriptor_beats = descriptor_meta[6:2];

  for (genvar c = 0; c < 4; c++) begin : g_descriptor_width
    assign descriptor_width[c] = descriptor_meta[8+4*c +: 4];
  end

  assign descriptor_width_sum = 6'(descriptor_width[0]) + 6'(descriptor_width[1])
                                + 6'(descriptor_width[2]) + 6'(descriptor_width[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_reserve <= '0;
    end else begin
      if (pass_start) begin
        stage_reserve <= stage_reserve + 7'(BLOCK_BEATS);
      end else if (descriptor_take) begin
        stage_reserve <= stage_reserve - 7'(5'(BLOCK_BEATS) - descriptor_beats);
      end
    end
  end

  logic reserve_clk;

  fbc_clock_gate u_reserve_gate (
    .clk         (clk),
    .enable      (pass_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (reserve_clk)
  );

  always_ff @(posedge reserve_clk) begin
    if (!rst_n) begin
      meta_reserve <= '0;
    end else begin
      meta_reserve <= meta_reserve + 8'd1;
    end
  end

  // The queue head is this block's descriptor from the cycle the pass starts, so the width sum is
  // registered one cycle ahead of the take to keep the position adders off the queue read.
  logic [5:0] head_width_sum;

  always_ff @(posedge clk) begin
    head_width_sum <= descriptor_width_sum;
  end

  // Block constants: coding, channel masks and field offsets, and the width sum S from which the
  // pixel positions and chunk lengths of a delta sub-block follow. A sub-block holds its pixels at
  // 0, S, 2S and 3S, and the first one its verbatim pixel at 0 and the others at 32, 32+S, 32+2S.
  logic [1:0]  block_coding;
  logic [3:0]  block_width [4];
  logic [3:0]  block_green_offset;
  logic [4:0]  block_blue_offset;
  logic [4:0]  block_alpha_offset;
  logic [5:0]  block_sum;
  logic [6:0]  block_sum_triple;
  logic [6:0]  block_sum_plus_32;
  logic [5:0]  block_sum_plus_16;
  logic [7:0]  block_first_length;
  logic [63:0] block_meta;

  logic constants_clk;

  fbc_clock_gate u_constants_gate (
    .clk         (clk),
    .enable      (descriptor_take),
    .test_enable (scan_en),
    .gated_clk   (constants_clk)
  );

  always_ff @(posedge constants_clk) begin
    block_coding <= descriptor_coding;
    block_width <= descriptor_width;
    block_green_offset <= descriptor_width[0];
    block_blue_offset <= 5'(descriptor_width[0]) + 5'(descriptor_width[1]);
    block_alpha_offset <= 5'(descriptor_width[0]) + 5'(descriptor_width[1])
                          + 5'(descriptor_width[2]);
    block_sum <= head_width_sum;
    block_sum_triple <= 7'({head_width_sum, 1'b0}) + 7'(head_width_sum);
    block_sum_plus_32 <= 7'd32 + 7'(head_width_sum);
    block_sum_plus_16 <= 6'd16 + head_width_sum;
    block_first_length <= 8'd32 + 8'({head_width_sum, 1'b0}) + 8'(head_width_sum);
    block_meta <= descriptor_meta;
  end

  // Read data registered before any logic
  logic                  b_valid;
  logic [3:0]            b_subblock;
  logic [127:0]          b_raw;
  logic [FIELD_BITS-1:0] b_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_subblock <= a_subblock;
    b_raw <= raw_read_data;
  end

  // The index word of an odd sub-block was read with its even partner and is still on the
  // read port, because the port holds its data until the next read.
  if (INDEX_WORD_PAIRS != 0) begin : g_index_pairs
    always_ff @(posedge clk) begin
      b_index <= a_subblock[0] ? index_read_data[2*FIELD_BITS-1:FIELD_BITS]
                               : index_read_data[FIELD_BITS-1:0];
    end
  end else begin : g_index_singles
    always_ff @(posedge clk) begin
      b_index <= index_read_data[FIELD_BITS-1:0];
    end
  end

  // Stage B: residual fields, palette chunk, positions and length

  logic         b_first;
  logic         b_last;
  logic [127:0] residuals;
  logic [31:0]  delta_field [4];
  logic [1:0]   b_class;
  logic [INDEX_BITS-1:0] b_pixel_index [4];
  logic [4*INDEX_BITS-1:0] palette_chunk;
  logic [4:0]   palette_length;
  logic [127:0] chunk_word;
  logic [7:0]   chunk_length;
  logic [6:0]   pixel_position [3];

  assign b_first = (b_subblock == 4'd0);
  assign b_last = (b_subblock == 4'd15);

  fbc_delta_predictor u_predictor (
    .clk       (clk),
    .scan_en   (scan_en),
    .valid     (b_valid),
    .subblock  (b_subblock),
    .data      (b_raw),
    .residuals (residuals)
  );

  // Each pixel's fields R, G, B, A at the block's widths, low bits first
  always_comb begin
    logic [7:0] field [4];
    for (int k = 0; k < 4; k++) begin
      for (int c = 0; c < 4; c++) begin
        field[c] = residuals[32*k+8*c +: 8] & 8'((9'd1 << block_width[c]) - 9'd1);
      end
      delta_field[k] = 32'(field[0])
                       | (32'(field[1]) << block_green_offset)
                       | (32'(field[2]) << block_blue_offset)
                       | (32'(field[3]) << block_alpha_offset);
    end
    if (b_first) begin
      delta_field[0] = b_raw[31:0];
    end
  end

  // Palette indices at the width of the sub-block class
  assign b_class = b_index[FIELD_BITS-1 -: 2];

  for (genvar k = 0; k < 4; k++) begin : g_pixel_index
    assign b_pixel_index[k] = b_index[INDEX_BITS*k +: INDEX_BITS];
  end

  always_comb begin
    palette_chunk = '0;
    case (b_class)
      2'd0: begin
        palette_length = 5'd0;
      end
      2'd1: begin
        palette_length = 5'd4;
        for (int k = 0; k < 4; k++) begin
          palette_chunk[k] = b_pixel_index[k][0];
        end
      end
      2'd2: begin
        palette_length = 5'd8;
        for (int k = 0; k < 4; k++) begin
          palette_chunk[2*k +: 2] = b_pixel_index[k][1:0];
        end
      end
      default: begin
        palette_length = 5'(4 * INDEX_BITS);
        for (int k = 0; k < 4; k++) begin
          palette_chunk[INDEX_BITS*k +: INDEX_BITS] = b_pixel_index[k];
        end
      end
    endcase
  end

  always_comb begin
    if (b_first) begin
      pixel_position[0] = 7'd32;
      pixel_position[1] = block_sum_plus_32;
      pixel_position[2] = {block_sum_plus_16, 1'b0};
    end else begin
      pixel_position[0] = 7'(block_sum);
      pixel_position[1] = {block_sum, 1'b0};
      pixel_position[2] = block_sum_triple;
    end

    case (block_coding)
      CODING_PALETTE: begin
        chunk_word = 128'(palette_chunk);
        chunk_length = 8'(palette_length);
      end
      CODING_DELTA: begin
        chunk_word = {delta_field[3], delta_field[2], delta_field[1], delta_field[0]};
        chunk_length = b_first ? block_first_length : {block_sum, 2'b00};
      end
      default: begin
        chunk_word = b_raw;
        chunk_length = 8'd128;
      end
    endcase
  end

  logic         c_valid;
  logic         c_last;
  logic         c_delta;
  logic [127:0] c_word;
  logic [7:0]   c_length;
  logic [6:0]   c_position [3];
  logic [63:0]  done_meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c_last <= b_last;
    c_delta <= (block_coding == CODING_DELTA);
    c_word <= chunk_word;
    c_length <= chunk_length;
    c_position <= pixel_position;
  end

  // The metadata word leaves the block registers with the last sub-block, because the next
  // block's descriptor is taken in the same cycle.
  logic done_clk;

  fbc_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (b_valid && b_last),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    done_meta <= block_meta;
  end

  // Stage C: delta pixels placed in the chunk, beat schedule from the running offset

  logic [127:0] chunk;
  logic [7:0]   offset;
  logic         owed_last;
  logic [8:0]   total;
  logic [7:0]   offset_next;
  logic         owed_last_next;
  logic         emit;
  logic         emit_held;
  logic         meta_now;

  always_comb begin
    chunk = c_word;
    if (c_delta) begin
      chunk = 128'(c_word[31:0])
              | (128'(c_word[63:32]) << c_position[0])
              | (128'(c_word[95:64]) << c_position[1])
              | (128'(c_word[127:96]) << c_position[2]);
    end
  end

  // The offset counts pending bits and reaches 128 when a whole beat is held back. That happens
  // when a block ends with more than one beat due in its last cycle, and a raw block that follows
  // passes the held beat along until a cycle without a beat of its own lets it out.
  assign total = 9'(offset[6:0]) + 9'(c_length);

  always_comb begin
    emit = 1'b0;
    emit_held = 1'b0;
    meta_now = 1'b0;
    offset_next = offset;
    owed_last_next = 1'b0;

    if (!c_valid) begin
      if (offset[7]) begin
        emit = 1'b1;
        emit_held = 1'b1;
        meta_now = owed_last;
        offset_next = 8'd0;
      end
    end else if (offset[7]) begin
      emit = 1'b1;
      emit_held = 1'b1;
      meta_now = owed_last;
      if (c_last) begin
        offset_next = 8'd128;
        owed_last_next = 1'b1;
      end else begin
        offset_next = c_length;
      end
    end else if (total[8] || total[7]) begin
      emit = 1'b1;
      if (!c_last) begin
        offset_next = 8'(total - 9'd128);
      end else if (total != 9'd128) begin
        offset_next = 8'd128;
        owed_last_next = 1'b1;
      end else begin
        offset_next = 8'd0;
        meta_now = 1'b1;
      end
    end else if (c_last) begin
      emit = (total != 9'd0);
      offset_next = 8'd0;
      meta_now = 1'b1;
    end else begin
      offset_next = 8'(total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= '0;
      owed_last <= 1'b0;
    end else begin
      offset <= offset_next;
      owed_last <= owed_last_next;
    end
  end

  logic         d_load;
  logic         d_emit;
  logic         d_emit_held;
  logic         d_meta;
  logic [127:0] d_chunk;
  logic [6:0]   d_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_load <= 1'b0;
      d_emit <= 1'b0;
      d_meta <= 1'b0;
    end else begin
      d_load <= c_valid;
      d_emit <= emit;
      d_meta <= meta_now;
    end
  end

  always_ff @(posedge clk) begin
    d_emit_held <= emit_held;
    d_chunk <= chunk;
    d_shift <= offset[7] ? 7'd0 : offset[6:0];
  end

  // Stage D: chunk shifted to the offset

  logic         e_load;
  logic         e_emit;
  logic         e_emit_held;
  logic         e_meta;
  logic [254:0] e_shifted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_load <= 1'b0;
      e_emit <= 1'b0;
      e_meta <= 1'b0;
    end else begin
      e_load <= d_load;
      e_emit <= d_emit;
      e_meta <= d_meta;
    end
  end

  always_ff @(posedge clk) begin
    e_emit_held <= d_emit_held;
    e_shifted <= 255'(d_chunk) << d_shift;
  end

  // Stage E: merge into the pending bits, output register

  logic [127:0] pending;
  logic [127:0] pending_next;
  logic [127:0] loaded;
  logic [127:0] merged;
  logic [127:0] beat;

  // Chunk registers are not reset and hold stale bits in empty cycles, so only a valid
  // sub-block's chunk enters the pending bits.
  assign loaded = e_load ? e_shifted[127:0] : 128'd0;
  assign merged = pending | loaded;

  always_comb begin
    if (e_emit && e_emit_held) begin
      beat = pending;
      pending_next = loaded;
    end else if (e_emit) begin
      beat = merged;
      pending_next = 128'(e_shifted[254:128]);
    end else begin
      beat = merged;
      pending_next = merged;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      stage_write_enable <= 1'b0;
      meta_write_enable <= 1'b0;
    end else begin
      pending <= pending_next;
      stage_write_enable <= e_emit;
      meta_write_enable <= e_meta;
    end
  end

  always_ff @(posedge clk) begin
    if (e_emit) begin
      stage_write_data <= beat;
    end
  end

  logic meta_data_clk;

  fbc_clock_gate u_meta_data_gate (
    .clk         (clk),
    .enable      (e_meta),
    .test_enable (scan_en),
    .gated_clk   (meta_data_clk)
  );

  always_ff @(posedge meta_data_clk) begin
    meta_write_data <= done_meta;
  end

  // Write pointers advance with each write, so the writer never sees an entry before it is in
  // the SRAM, and a block's metadata pointer moves together with its last beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_write_pointer <= '0;
    end else if (stage_write_enable) begin
      stage_write_pointer <= stage_write_pointer + 7'd1;
    end
  end

  logic meta_pointer_clk;

  fbc_clock_gate u_meta_pointer_gate (
    .clk         (clk),
    .enable      (meta_write_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (meta_pointer_clk)
  );

  always_ff @(posedge meta_pointer_clk) begin
    if (!rst_n) begin
      meta_write_pointer <= '0;
    end else begin
      meta_write_pointer <= meta_write_pointer + 8'd1;
    end
  end

  assign stage_write_address = stage_write_pointer[5:0];
  assign meta_write_address = meta_write_pointer[6:0];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(descriptor_take && !descriptor_valid));
      assert (!(descriptor_take && head_width_sum != descriptor_width_sum));
      assert (!(c_valid && offset[7] && c_last && c_length != 8'd128));
    end
  end

endmodule
