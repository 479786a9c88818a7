// Raw and index buffers of the blocks waiting for the packer.
// Sub-blocks are written to the raw buffer in C1 and their palette indices to the index buffer in
// C3, into the slot that the input gave the block. A block is handed to the packer once its last
// index word is written, and its slot is released when the packer has read it.

module fbc_block_buffer
  import fbc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    c0_valid,
  input  logic [127:0]            c0_data,
  input  logic [3:0]              c0_subblock,
  input  logic [1:0]              c0_slot,

  input  logic                    enc_valid,
  input  logic [3:0]              enc_subblock,
  input  logic [1:0]              enc_slot,
  input  logic [4*INDEX_BITS-1:0] enc_indices,
  input  logic [1:0]              enc_class,

  output logic                    raw_write_enable,
  output logic [5:0]              raw_write_address,
  output logic [127:0]            raw_write_data,

  output logic                    index_write_enable,
  output logic [4:0]              index_write_address,
  output logic [45:0]             index_write_data,

  output logic                    block_ready,
  output logic [1:0]              block_slot,
  input  logic                    pass_start,
  input  logic                    pass_done,
  input  logic                    meta_write_enable,

  output logic                    slot_release,
  output logic                    datapath_idle
);

  localparam int FIELD_BITS = 4 * INDEX_BITS + 2;

  logic [FIELD_BITS-1:0] index_field;
  logic                  block_complete;
  logic [2:0]            blocks_complete;
  logic [2:0]            blocks_in_flight;

  // Raw sub-blocks straight from the input register
  assign raw_write_enable = c0_valid;
  assign raw_write_address = {c0_slot, c0_subblock};
  assign raw_write_data = c0_data;

  // Index words
  assign index_field = {enc_class, enc_indices};

  if (INDEX_WORD_PAIRS != 0) begin : g_pairs
    logic [FIELD_BITS-1:0] even_field;
    logic                  even_clk;

    fbc_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (enc_valid && !enc_subblock[0]),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    always_ff @(posedge even_clk) begin
      even_field <= index_field;
    end

    assign index_write_enable = enc_valid && enc_subblock[0];
    assign index_write_address = {enc_slot, enc_subblock[3:1]};
    assign index_write_data = 46'({index_field, even_field});
  end else begin : g_singles
    assign index_write_enable = enc_valid;
    assign index_write_address = {enc_slot[0], enc_subblock};
    assign index_write_data = 46'(index_field);
  end

  // Complete blocks waiting for the packer, taken in slot order
  assign block_complete = enc_valid && (enc_subblock == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_complete <= '0;
      block_slot <= '0;
    end else begin
      blocks_complete <= blocks_complete + 3'(block_complete) - 3'(pass_start);
      if (pass_start) begin
        block_slot <= block_slot + 2'd1;
      end
    end
  end

  assign block_ready = (blocks_complete != 3'd0);

  // Slot release
  if (INDEX_WORD_PAIRS != 0) begin : g_release_on_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_release <= 1'b0;
      end else begin
        slot_release <= pass_done;
      end
    end
  end else begin : g_release_two_behind
    // With one sub-block a word the index buffer holds two blocks against four raw slots. A
    // slot is therefore released only when the packer starts the block two after it, so that the
    // input can never overwrite index words that have not been read. The last two slots of a
    // stream stay taken until further blocks arrive.
    logic [1:0] passes_started;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        passes_started <= '0;
        slot_release <= 1'b0;
      end else begin
        if (pass_start && passes_started != 2'd2) begin
          passes_started <= passes_started + 2'd1;
        end
        slot_release <= pass_start && (passes_started == 2'd2);
      end
    end
  end

  // Blocks between the input register and their metadata write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_in_flight <= '0;
    end else begin
      blocks_in_flight <= blocks_in_flight
                          + 3'(c0_valid && c0_subblock == 4'd0)
                          - 3'(meta_write_enable);
    end
  end

  assign datapath_idle = (blocks_in_flight == 3'd0);

  // Blocks complete in the order the input gave out slots
  always_ff @(posedge clk) begin
    if (rst_n && block_complete) begin
      assert (enc_slot == 2'(block_slot + 2'(blocks_complete)));
    end
  end

endmodule
