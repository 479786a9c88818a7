// Mamore-FBC top level

module fbc (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,

  // Pixel stream
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [24:0]  s_axis_tuser,
  output logic         s_axis_tready,

  // AXI4 write master
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // APB3 registers
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Display read-return pass-through
  input  logic [255:0] rr_in_data,
  input  logic [22:0]  rr_in_tag,
  input  logic         rr_in_valid,
  output logic [255:0] rr_out_data,
  output logic [22:0]  rr_out_tag,
  output logic         rr_out_valid,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import fbc_pkg::*;

  // Constant write attributes: one ID, 16-byte INCR bursts, bufferable and modifiable
  assign m_axi_awid = 4'd0;
  assign m_axi_awsize = 3'b100;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  logic rst_n;
  logic apb_reset_n;

  fbc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rst_n)
  );

  // The handshake outputs get a reset synchronizer of their own. The domain reset fans out to
  // every register, and its buffer tree would otherwise sit in the 450 ps left to the port.
  logic port_rst_n;

  fbc_reset_sync u_core_port_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (port_rst_n)
  );

  fbc_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (apb_reset_n)
  );

  // C0 bus
  logic                  c0_valid;
  logic [127:0]          c0_data;
  logic [3:0]            c0_subblock;
  logic [1:0]            c0_slot;
  logic [23:0]           c0_block_index;
  logic                  c0_frame_end;
  logic                  c0_generation;

  // Frame control
  logic                  core_enable;
  logic                  rank_start;
  logic                  rank_done;
  logic                  collector_busy;
  logic                  frame_start;
  logic                  block_start;
  logic                  tlast_error;
  logic                  generation;
  logic                  input_idle;
  logic                  slot_release;
  logic                  block_done;
  logic                  block_done_generation;
  logic                  record_taken;

  // Palette
  logic                  palette_load_valid;
  logic [INDEX_BITS-1:0] palette_load_entry;
  logic [31:0]           palette_load_value;
  logic                  palette_load_entry_valid;
  logic [RECORD_BEAT_BITS-1:0] record_beat;
  logic [127:0]          record_data;
  logic                  encoder_idle;

  // Encoder outputs
  logic                  enc_valid;
  logic [3:0]            enc_subblock;
  logic [1:0]            enc_slot;
  logic [4*INDEX_BITS-1:0] enc_indices;
  logic                  enc_hit;
  logic [1:0]            enc_class;
  logic [15:0]           delta_widths;

  // Block buffer, mode select and packer
  logic                  block_ready;
  logic [1:0]            block_slot;
  logic                  pass_start;
  logic                  pass_done;
  logic                  descriptor_valid;
  logic [63:0]           descriptor_meta;
  logic                  descriptor_take;
  logic                  datapath_idle;

  // Memories
  logic                  raw_write_enable;
  logic [5:0]            raw_write_address;
  logic [127:0]          raw_write_data;
  logic                  raw_read_enable;
  logic [5:0]            raw_read_address;
  logic [127:0]          raw_read_data;
  logic                  index_write_enable;
  logic [4:0]            index_write_address;
  logic [45:0]           index_write_data;
  logic                  index_read_enable;
  logic [4:0]            index_read_address;
  logic [45:0]           index_read_data;
  logic                  stage_write_enable;
  logic [5:0]            stage_write_address;
  logic [127:0]          stage_write_data;
  logic                  stage_read_enable;
  logic [5:0]            stage_read_address;
  logic [127:0]          stage_read_data;
  logic                  meta_write_enable;
  logic [6:0]            meta_write_address;
  logic [63:0]           meta_write_data;
  logic                  meta_read_enable;
  logic [6:0]            meta_read_address;
  logic [63:0]           meta_read_data;
  logic [6:0]            stage_write_pointer;
  logic [6:0]            stage_read_pointer;
  logic [7:0]            meta_write_pointer;
  logic [7:0]            meta_read_pointer;

  // Writer and registers
  logic                  commit_offer;
  logic                  commit_take;
  logic [39:8]           committed_data_base;
  logic [39:3]           committed_meta_base;
  logic [39:8]           committed_palette_base;
  logic [1:0]            committed_coding;
  logic                  axi_error;
  logic                  writer_idle;
  logic                  core_idle;

  // Input stage
  fbc_input u_input (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .port_rst_n            (port_rst_n),
    .scan_en               (scan_en),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tuser          (s_axis_tuser),
    .s_axis_tready         (s_axis_tready),
    .core_enable           (core_enable),
    .slot_release          (slot_release),
    .encoder_idle          (encoder_idle),
    .record_taken          (record_taken),
    .rank_done             (rank_done),
    .block_done            (block_done),
    .block_done_generation (block_done_generation),
    .c0_valid              (c0_valid),
    .c0_data               (c0_data),
    .c0_subblock           (c0_subblock),
    .c0_slot               (c0_slot),
    .c0_block_index        (c0_block_index),
    .c0_frame_end          (c0_frame_end),
    .c0_generation         (c0_generation),
    .rank_start            (rank_start),
    .frame_start           (frame_start),
    .block_start           (block_start),
    .tlast_error           (tlast_error),
    .generation            (generation),
    .input_idle            (input_idle)
  );

  // Frequency collector and ranker
  fbc_collector u_collector (
    .clk                      (core_clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .c0_valid                 (c0_valid),
    .c0_data                  (c0_data),
    .c0_subblock              (c0_subblock),
    .rank_start               (rank_start),
    .palette_load_valid       (palette_load_valid),
    .palette_load_entry       (palette_load_entry),
    .palette_load_value       (palette_load_value),
    .palette_load_entry_valid (palette_load_entry_valid),
    .rank_done                (rank_done),
    .collector_busy           (collector_busy)
  );

  // Palette compare and index encode
  fbc_palette_encoder u_palette_encoder (
    .clk                      (core_clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .c0_valid                 (c0_valid),
    .c0_data                  (c0_data),
    .c0_subblock              (c0_subblock),
    .c0_slot                  (c0_slot),
    .palette_load_valid       (palette_load_valid),
    .palette_load_entry       (palette_load_entry),
    .palette_load_value       (palette_load_value),
    .palette_load_entry_valid (palette_load_entry_valid),
    .enc_valid                (enc_valid),
    .enc_subblock             (enc_subblock),
    .enc_slot                 (enc_slot),
    .enc_indices              (enc_indices),
    .enc_hit                  (enc_hit),
    .enc_class                (enc_class),
    .record_beat              (record_beat),
    .record_data              (record_data),
    .encoder_idle             (encoder_idle)
  );

  // Delta residual widths
  fbc_delta_encoder u_delta_encoder (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .c0_valid     (c0_valid),
    .c0_data      (c0_data),
    .c0_subblock  (c0_subblock),
    .delta_widths (delta_widths)
  );

  // Raw and index buffers
  fbc_block_buffer u_block_buffer (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .c0_valid            (c0_valid),
    .c0_data             (c0_data),
    .c0_subblock         (c0_subblock),
    .c0_slot             (c0_slot),
    .enc_valid           (enc_valid),
    .enc_subblock        (enc_subblock),
    .enc_slot            (enc_slot),
    .enc_indices         (enc_indices),
    .enc_class           (enc_class),
    .raw_write_enable    (raw_write_enable),
    .raw_write_address   (raw_write_address),
    .raw_write_data      (raw_write_data),
    .index_write_enable  (index_write_enable),
    .index_write_address (index_write_address),
    .index_write_data    (index_write_data),
    .block_ready         (block_ready),
    .block_slot          (block_slot),
    .pass_start          (pass_start),
    .pass_done           (pass_done),
    .meta_write_enable   (meta_write_enable),
    .slot_release        (slot_release),
    .datapath_idle       (datapath_idle)
  );

  // Coding choice and metadata
  fbc_mode_select u_mode_select (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .c0_valid         (c0_valid),
    .c0_subblock      (c0_subblock),
    .c0_block_index   (c0_block_index),
    .c0_generation    (c0_generation),
    .enc_valid        (enc_valid),
    .enc_subblock     (enc_subblock),
    .enc_hit          (enc_hit),
    .enc_class        (enc_class),
    .delta_widths     (delta_widths),
    .frame_start      (frame_start),
    .generation       (generation),
    .commit_offer     (commit_offer),
    .committed_coding (committed_coding),
    .descriptor_valid (descriptor_valid),
    .descriptor_meta  (descriptor_meta),
    .descriptor_take  (descriptor_take)
  );

  // Packer into the staging ring
  fbc_packer u_packer (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .block_ready         (block_ready),
    .block_slot          (block_slot),
    .pass_start          (pass_start),
    .pass_done           (pass_done),
    .raw_read_enable     (raw_read_enable),
    .raw_read_address    (raw_read_address),
    .raw_read_data       (raw_read_data),
    .index_read_enable   (index_read_enable),
    .index_read_address  (index_read_address),
    .index_read_data     (index_read_data),
    .descriptor_valid    (descriptor_valid),
    .descriptor_meta     (descriptor_meta),
    .descriptor_take     (descriptor_take),
    .stage_write_enable  (stage_write_enable),
    .stage_write_address (stage_write_address),
    .stage_write_data    (stage_write_data),
    .meta_write_enable   (meta_write_enable),
    .meta_write_address  (meta_write_address),
    .meta_write_data     (meta_write_data),
    .stage_write_pointer (stage_write_pointer),
    .meta_write_pointer  (meta_write_pointer),
    .stage_read_pointer  (stage_read_pointer),
    .meta_read_pointer   (meta_read_pointer)
  );

  // AXI write master
  fbc_axi_writer u_axi_writer (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .port_rst_n             (port_rst_n),
    .scan_en                (scan_en),
    .meta_write_pointer     (meta_write_pointer),
    .meta_read_pointer      (meta_read_pointer),
    .meta_read_enable       (meta_read_enable),
    .meta_read_address      (meta_read_address),
    .meta_read_data         (meta_read_data),
    .stage_write_pointer    (stage_write_pointer),
    .stage_read_pointer     (stage_read_pointer),
    .stage_read_enable      (stage_read_enable),
    .stage_read_address     (stage_read_address),
    .stage_read_data        (stage_read_data),
    .record_beat            (record_beat),
    .record_data            (record_data),
    .record_taken           (record_taken),
    .rank_done              (rank_done),
    .frame_start            (frame_start),
    .generation             (generation),
    .commit_offer           (commit_offer),
    .committed_data_base    (committed_data_base),
    .committed_meta_base    (committed_meta_base),
    .committed_palette_base (committed_palette_base),
    .commit_take            (commit_take),
    .block_done             (block_done),
    .block_done_generation  (block_done_generation),
    .m_axi_awaddr           (m_axi_awaddr),
    .m_axi_awlen            (m_axi_awlen),
    .m_axi_awvalid          (m_axi_awvalid),
    .m_axi_awready          (m_axi_awready),
    .m_axi_wdata            (m_axi_wdata),
    .m_axi_wstrb            (m_axi_wstrb),
    .m_axi_wlast            (m_axi_wlast),
    .m_axi_wvalid           (m_axi_wvalid),
    .m_axi_wready           (m_axi_wready),
    .m_axi_bresp            (m_axi_bresp),
    .m_axi_bvalid           (m_axi_bvalid),
    .m_axi_bready           (m_axi_bready),
    .axi_error              (axi_error),
    .writer_idle            (writer_idle)
  );

  // Registers
  assign core_idle = input_idle & encoder_idle & datapath_idle & writer_idle & ~collector_busy;

  fbc_apb_regs u_apb_regs (
    .apb_clk                (apb_clk),
    .apb_rst_n              (apb_reset_n),
    .scan_en                (scan_en),
    .apb_paddr              (apb_paddr),
    .apb_psel               (apb_psel),
    .apb_penable            (apb_penable),
    .apb_pwrite             (apb_pwrite),
    .apb_pwdata             (apb_pwdata),
    .apb_prdata             (apb_prdata),
    .apb_pready             (apb_pready),
    .apb_pslverr            (apb_pslverr),
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .core_idle              (core_idle),
    .generation             (generation),
    .axi_error              (axi_error),
    .tlast_error            (tlast_error),
    .block_start            (block_start),
    .frame_start            (frame_start),
    .commit_take            (commit_take),
    .core_enable            (core_enable),
    .commit_offer           (commit_offer),
    .committed_data_base    (committed_data_base),
    .committed_meta_base    (committed_meta_base),
    .committed_palette_base (committed_palette_base),
    .committed_coding       (committed_coding)
  );

  // Read-return pass-through
  fbc_read_return_pipe u_read_return_pipe (
    .clk          (core_clk),
    .rr_in_data   (rr_in_data),
    .rr_in_tag    (rr_in_tag),
    .rr_in_valid  (rr_in_valid),
    .rr_out_data  (rr_out_data),
    .rr_out_tag   (rr_out_tag),
    .rr_out_valid (rr_out_valid)
  );

  // Register files
  fbc_sram_1r1w #(.DEPTH(64), .WIDTH(64)) u_raw0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (raw_write_enable),
    .write_address (raw_write_address),
    .write_data    (raw_write_data[63:0]),
    .read_enable   (raw_read_enable),
    .read_address  (raw_read_address),
    .read_data     (raw_read_data[63:0])
  );

  fbc_sram_1r1w #(.DEPTH(64), .WIDTH(64)) u_raw1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (raw_write_enable),
    .write_address (raw_write_address),
    .write_data    (raw_write_data[127:64]),
    .read_enable   (raw_read_enable),
    .read_address  (raw_read_address),
    .read_data     (raw_read_data[127:64])
  );

  fbc_sram_1r1w #(.DEPTH(32), .WIDTH(46)) u_index (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (index_write_enable),
    .write_address (index_write_address),
    .write_data    (index_write_data),
    .read_enable   (index_read_enable),
    .read_address  (index_read_address),
    .read_data     (index_read_data)
  );

  fbc_sram_1r1w #(.DEPTH(64), .WIDTH(64)) u_stage0 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (stage_write_enable),
    .write_address (stage_write_address),
    .write_data    (stage_write_data[63:0]),
    .read_enable   (stage_read_enable),
    .read_address  (stage_read_address),
    .read_data     (stage_read_data[63:0])
  );

  fbc_sram_1r1w #(.DEPTH(64), .WIDTH(64)) u_stage1 (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (stage_write_enable),
    .write_address (stage_write_address),
    .write_data    (stage_write_data[127:64]),
    .read_enable   (stage_read_enable),
    .read_address  (stage_read_address),
    .read_data     (stage_read_data[127:64])
  );

  fbc_sram_1r1w #(.DEPTH(128), .WIDTH(64)) u_meta (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .write_enable  (meta_write_enable),
    .write_address (meta_write_address),
    .write_data    (meta_write_data),
    .read_enable   (meta_read_enable),
    .read_address  (meta_read_address),
    .read_data     (meta_read_data)
  );

endmodule
