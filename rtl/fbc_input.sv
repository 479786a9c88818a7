// Pixel input stage. It takes one sub-block a beat from the AXI4-Stream port into the C0
// register, counts sub-blocks and raw-buffer slots, and marks frame starts and ends. A new block
// starts only when the core is enabled and a slot is free, and a new frame also waits until no
// block of the frame two back still holds its base set. After a frame's last beat the input stalls
// until the collector has ranked the table into the next palette.

module fbc_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // Pixel stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [24:0]  s_axis_tuser,
  output logic         s_axis_tready,

  // Core control
  input  logic         core_enable,
  input  logic         slot_release,
  input  logic         encoder_idle,
  input  logic         record_taken,
  input  logic         rank_done,
  input  logic         block_done,
  input  logic         block_done_generation,

  // C0 bus
  output logic         c0_valid,
  output logic [127:0] c0_data,
  output logic [3:0]   c0_subblock,
  output logic [1:0]   c0_slot,
  output logic [23:0]  c0_block_index,
  output logic         c0_frame_end,
  output logic         c0_generation,

  // Frame events and status
  output logic         rank_start,
  output logic         frame_start,
  output logic         block_start,
  output logic         tlast_error,
  output logic         generation,
  output logic         input_idle
);

  localparam int SLOTS = 4;

  logic       ready;
  logic [3:0] subblock_count;
  logic [1:0] slot_pointer;
  logic [2:0] slots_in_use;
  logic       frame_open;
  logic       first_frame;
  logic       end_wait;
  logic       ranking;
  logic [1:0][7:0] blocks_in_flight;

  // Handshake
  logic accept;
  logic block_begin;
  logic block_finish;
  logic new_frame;
  logic next_generation;
  logic block_generation;

  assign s_axis_tready = ready & port_rst_n;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign block_begin = accept & (subblock_count == 4'd0);
  assign block_finish = accept & (subblock_count == 4'd15);
  assign new_frame = ~frame_open;
  assign next_generation = first_frame ? 1'b0 : ~generation;
  assign block_generation = new_frame ? next_generation : generation;

  // Next-state terms for the ready register
  logic [3:0] subblock_count_next;
  logic [2:0] slots_in_use_next;
  logic       frame_open_next;
  logic       end_wait_next;
  logic       ranking_next;
  logic       start_allowed;

  assign subblock_count_next = accept ? subblock_count + 4'd1 : subblock_count;
  assign slots_in_use_next = slots_in_use + {2'b00, block_begin} - {2'b00, slot_release};
  assign frame_open_next = (frame_open | block_begin) & ~(block_finish & c0_frame_end);
  assign end_wait_next = (end_wait | (block_finish & c0_frame_end)) & ~rank_start;
  assign ranking_next = (ranking | rank_start) & ~rank_done;
  assign rank_start = end_wait & ~c0_valid & encoder_idle & record_taken;

  // Counters and generation are taken from the current cycle. They change only when a block
  // starts, and the open block then keeps ready high, so the one-cycle lag is safe.
  assign start_allowed = core_enable
                       & (slots_in_use_next < 3'(SLOTS))
                       & ~end_wait_next
                       & ~ranking_next
                       & (frame_open_next | (blocks_in_flight[next_generation] == 8'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= (subblock_count_next != 4'd0) | start_allowed;
    end
  end

  // Block and frame state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      subblock_count <= 4'd0;
      slot_pointer <= 2'd0;
      slots_in_use <= 3'd0;
      frame_open <= 1'b0;
      first_frame <= 1'b1;
      generation <= 1'b0;
      end_wait <= 1'b0;
      ranking <= 1'b0;
    end else begin
      subblock_count <= subblock_count_next;
      slots_in_use <= slots_in_use_next;
      frame_open <= frame_open_next;
      end_wait <= end_wait_next;
      ranking <= ranking_next;
      if (block_begin) begin
        slot_pointer <= slot_pointer + 2'd1;
      end
      if (block_begin & new_frame) begin
        first_frame <= 1'b0;
        generation <= next_generation;
      end
    end
  end

  // Blocks in flight per generation
  for (genvar g = 0; g < 2; g++) begin : g_in_flight
    logic increment;
    logic decrement;

    assign increment = block_begin & (block_generation == 1'(g));
    assign decrement = block_done & (block_done_generation == 1'(g));

    logic count_clk;

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((increment ^ decrement) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        blocks_in_flight[g] <= 8'd0;
      end else begin
        blocks_in_flight[g] <= increment ? blocks_in_flight[g] + 8'd1 : blocks_in_flight[g] - 8'd1;
      end
    end
  end

  // C0 register. The pixel data holds between beats to keep the compare array quiet. Its enable is
  // true in most cycles, so it takes no clock gate.
  always_ff @(posedge clk) begin
    if (accept) begin
      c0_data <= s_axis_tdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c0_subblock <= 4'd0;
    end else begin
      c0_valid <= accept;
      if (accept) begin
        c0_subblock <= subblock_count;
      end
    end
  end

  // Block fields of C0
  logic block_clk;

  fbc_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_begin | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      c0_slot <= 2'd0;
      c0_block_index <= 24'd0;
      c0_frame_end <= 1'b0;
      c0_generation <= 1'b0;
    end else begin
      c0_slot <= slot_pointer;
      c0_block_index <= s_axis_tuser[23:0];
      c0_frame_end <= s_axis_tuser[24];
      c0_generation <= block_generation;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      block_start <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      frame_start <= block_begin & new_frame;
      block_start <= block_begin;
      tlast_error <= accept & (s_axis_tlast != (subblock_count == 4'd15));
    end
  end

  assign input_idle = (subblock_count == 4'd0) & ~end_wait & ~ranking & ~c0_valid;

endmodule
