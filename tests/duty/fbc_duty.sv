// Load enable duty of the register groups on the locked bench's workload

module fbc_duty;

  localparam int ENTRIES = fbc_pkg::PALETTE_ENTRIES;

  logic core_clk;
  logic apb_clk;

  assign core_clk = fbc_tb.dut.core_clk;
  assign apb_clk = fbc_tb.dut.apb_clk;

  // Input stage
  fbc_duty_count #(.GROUP("input block fields"), .REGISTERS(28)) u_input_block (
    .clk (core_clk), .enable (fbc_tb.dut.u_input.block_begin));

  fbc_duty_count #(.GROUP("input pixel data"), .REGISTERS(128)) u_input_data (
    .clk (core_clk), .enable (fbc_tb.dut.u_input.accept));

  for (genvar g = 0; g < 2; g++) begin : g_in_flight
    logic increment;
    logic decrement;

    assign increment = fbc_tb.dut.u_input.block_begin & (fbc_tb.dut.u_input.block_generation == 1'(g));
    assign decrement = fbc_tb.dut.u_input.block_done & (fbc_tb.dut.u_input.block_done_generation == 1'(g));

    fbc_duty_count #(.GROUP("input blocks in flight"), .INDEX(g), .REGISTERS(8)) u_count (
      .clk (core_clk), .enable (increment ^ decrement));
  end

  // Collector table, one value and one count group an entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_collector
    logic victim;
    logic remove;
    logic count_load;

    assign victim = fbc_tb.dut.u_collector.sample_valid & fbc_tb.dut.u_collector.selected[e];
    assign remove = fbc_tb.dut.u_collector.ranking & fbc_tb.dut.u_collector.rank_phase
                  & fbc_tb.dut.u_collector.select_now[e];
    assign count_load = remove
                      | (fbc_tb.dut.u_collector.sample_hit & fbc_tb.dut.u_collector.entry_match[e])
                      | (~fbc_tb.dut.u_collector.sample_hit & victim);

    fbc_duty_count #(.GROUP("collector value"), .INDEX(e), .REGISTERS(32)) u_value (
      .clk (core_clk), .enable (victim & ~fbc_tb.dut.u_collector.sample_hit));

    fbc_duty_count #(.GROUP("collector count"), .INDEX(e), .REGISTERS(20)) u_count (
      .clk (core_clk), .enable (count_load));
  end

  // Collector search and palette load
  logic search_load;

  assign search_load = fbc_tb.dut.u_collector.search_advance | fbc_tb.dut.u_collector.search_restart;

  fbc_duty_count #(.GROUP("collector search stage 1"), .REGISTERS(132)) u_search (
    .clk (core_clk), .enable (search_load));

  fbc_duty_count #(.GROUP("collector selected"), .REGISTERS(25)) u_selected (
    .clk (core_clk), .enable (search_load));

  fbc_duty_count #(.GROUP("collector palette load"), .REGISTERS(38)) u_palette_load (
    .clk (core_clk), .enable (fbc_tb.dut.u_collector.load_pending));

  // Palette entries
  for (genvar e = 0; e < ENTRIES; e++) begin : g_palette
    fbc_duty_count #(.GROUP("palette value"), .INDEX(e), .REGISTERS(33)) u_value (
      .clk    (core_clk),
      .enable (fbc_tb.dut.u_palette_encoder.palette_load_valid
               & (fbc_tb.dut.u_palette_encoder.palette_load_entry == fbc_pkg::INDEX_BITS'(e))));
  end

  // Delta encoder
  fbc_duty_count #(.GROUP("delta left neighbours"), .REGISTERS(64)) u_delta_left (
    .clk (core_clk), .enable (fbc_tb.dut.u_delta_encoder.u_predictor.valid));

  fbc_duty_count #(.GROUP("delta pixel above"), .REGISTERS(32)) u_delta_above (
    .clk    (core_clk),
    .enable (fbc_tb.dut.u_delta_encoder.u_predictor.valid & fbc_tb.dut.u_delta_encoder.u_predictor.first_column));

  fbc_duty_count #(.GROUP("delta block magnitudes"), .REGISTERS(32)) u_delta_block (
    .clk (core_clk), .enable (fbc_tb.dut.u_delta_encoder.c1_valid));

  fbc_duty_count #(.GROUP("delta widths"), .REGISTERS(16)) u_delta_widths (
    .clk (core_clk), .enable (fbc_tb.dut.u_delta_encoder.c1_valid & fbc_tb.dut.u_delta_encoder.c1_last));

  // Block buffer
  fbc_duty_count #(.GROUP("buffer even index field"), .REGISTERS(22)) u_even_field (
    .clk (core_clk), .enable (fbc_tb.dut.u_block_buffer.enc_valid & ~fbc_tb.dut.u_block_buffer.enc_subblock[0]));

  // Mode select
  fbc_duty_count #(.GROUP("mode block index"), .REGISTERS(25)) u_mode_index (
    .clk    (core_clk),
    .enable (fbc_tb.dut.u_mode_select.c0_valid & (fbc_tb.dut.u_mode_select.c0_subblock == 4'd15)));

  fbc_duty_count #(.GROUP("mode palette sums"), .REGISTERS(8)) u_mode_sums (
    .clk (core_clk), .enable (fbc_tb.dut.u_mode_select.enc_valid));

  fbc_duty_count #(.GROUP("mode classes"), .REGISTERS(30)) u_mode_classes (
    .clk (core_clk), .enable (fbc_tb.dut.u_mode_select.enc_valid));

  for (genvar i = 0; i < 4; i++) begin : g_queue
    fbc_duty_count #(.GROUP("mode descriptor queue"), .INDEX(i), .REGISTERS(64)) u_entry (
      .clk    (core_clk),
      .enable (fbc_tb.dut.u_mode_select.block_end & (fbc_tb.dut.u_mode_select.queue_write == 2'(i))));
  end

  // Packer
  fbc_duty_count #(.GROUP("packer metadata reserve"), .REGISTERS(8)) u_meta_reserve (
    .clk (core_clk), .enable (fbc_tb.dut.u_packer.pass_start));

  fbc_duty_count #(.GROUP("packer block constants"), .REGISTERS(130)) u_block_constants (
    .clk (core_clk), .enable (fbc_tb.dut.u_packer.descriptor_take));

  fbc_duty_count #(.GROUP("packer left neighbours"), .REGISTERS(64)) u_packer_left (
    .clk (core_clk), .enable (fbc_tb.dut.u_packer.u_predictor.valid));

  fbc_duty_count #(.GROUP("packer pixel above"), .REGISTERS(32)) u_packer_above (
    .clk    (core_clk),
    .enable (fbc_tb.dut.u_packer.u_predictor.valid & fbc_tb.dut.u_packer.u_predictor.first_column));

  fbc_duty_count #(.GROUP("packer done metadata"), .REGISTERS(64)) u_done_meta (
    .clk (core_clk), .enable (fbc_tb.dut.u_packer.b_valid & fbc_tb.dut.u_packer.b_last));

  fbc_duty_count #(.GROUP("packer stage write data"), .REGISTERS(128)) u_stage_data (
    .clk (core_clk), .enable (fbc_tb.dut.u_packer.e_emit));

  fbc_duty_count #(.GROUP("packer meta write data"), .REGISTERS(64)) u_meta_data (
    .clk (core_clk), .enable (fbc_tb.dut.u_packer.e_meta));

  fbc_duty_count #(.GROUP("packer meta write pointer"), .REGISTERS(8)) u_meta_pointer (
    .clk (core_clk), .enable (fbc_tb.dut.u_packer.meta_write_enable));

  // Write master
  logic writes_open_load;

  assign writes_open_load = (fbc_tb.dut.u_axi_writer.aw_load & ~fbc_tb.dut.u_axi_writer.b_taken)
                          | (fbc_tb.dut.u_axi_writer.b_taken & ~fbc_tb.dut.u_axi_writer.aw_load
                             & (fbc_tb.dut.u_axi_writer.writes_open != 8'd0));

  fbc_duty_count #(.GROUP("writer meta read pointer"), .REGISTERS(8)) u_meta_read_pointer (
    .clk (core_clk), .enable (fbc_tb.dut.u_axi_writer.fetch));

  fbc_duty_count #(.GROUP("writer address register"), .REGISTERS(48)) u_aw_register (
    .clk (core_clk), .enable (fbc_tb.dut.u_axi_writer.aw_load));

  fbc_duty_count #(.GROUP("writer writes open"), .REGISTERS(8)) u_writes_open (
    .clk (core_clk), .enable (writes_open_load));

  fbc_duty_count #(.GROUP("writer W data register"), .REGISTERS(128)) u_w_data (
    .clk (core_clk), .enable (fbc_tb.dut.u_axi_writer.w_output_load));

  // Core side of the registers
  fbc_duty_count #(.GROUP("registers error count"), .REGISTERS(16)) u_error_count (
    .clk    (core_clk),
    .enable (fbc_tb.dut.u_apb_regs.axi_error & (fbc_tb.dut.u_apb_regs.error_count != 16'hFFFF)));

  fbc_duty_count #(.GROUP("registers block count"), .REGISTERS(32)) u_block_count (
    .clk (core_clk), .enable (fbc_tb.dut.u_apb_regs.block_start));

  fbc_duty_count #(.GROUP("registers frame count"), .REGISTERS(32)) u_frame_count (
    .clk (core_clk), .enable (fbc_tb.dut.u_apb_regs.frame_start));

  fbc_duty_count #(.GROUP("registers core read data"), .REGISTERS(32)) u_core_read_data (
    .clk (core_clk), .enable (fbc_tb.dut.u_apb_regs.serve));

  // APB side of the registers
  logic register_write;
  logic [11:0] address;

  assign register_write = fbc_tb.dut.u_apb_regs.register_write;
  assign address = fbc_tb.dut.u_apb_regs.apb_paddr;

  fbc_duty_count #(.DOMAIN("apb"), .GROUP("apb data base low"), .REGISTERS(24)) u_data_low (
    .clk (apb_clk), .enable (register_write & (address == 12'h010)));

  fbc_duty_count #(.DOMAIN("apb"), .GROUP("apb data base high"), .REGISTERS(8)) u_data_high (
    .clk (apb_clk), .enable (register_write & (address == 12'h014)));

  fbc_duty_count #(.DOMAIN("apb"), .GROUP("apb meta base low"), .REGISTERS(29)) u_meta_low (
    .clk (apb_clk), .enable (register_write & (address == 12'h018)));

  fbc_duty_count #(.DOMAIN("apb"), .GROUP("apb meta base high"), .REGISTERS(8)) u_meta_high (
    .clk (apb_clk), .enable (register_write & (address == 12'h01C)));

  fbc_duty_count #(.DOMAIN("apb"), .GROUP("apb palette base low"), .REGISTERS(24)) u_palette_low (
    .clk (apb_clk), .enable (register_write & (address == 12'h020)));

  fbc_duty_count #(.DOMAIN("apb"), .GROUP("apb palette base high"), .REGISTERS(8)) u_palette_high (
    .clk (apb_clk), .enable (register_write & (address == 12'h024)));

  fbc_duty_count #(.DOMAIN("apb"), .GROUP("apb committed set"), .REGISTERS(103)) u_committed (
    .clk (apb_clk), .enable (fbc_tb.dut.u_apb_regs.commit_accept));

  fbc_duty_count #(.DOMAIN("apb"), .GROUP("apb access read data"), .REGISTERS(32)) u_access_data (
    .clk    (apb_clk),
    .enable (fbc_tb.dut.u_apb_regs.core_up_sync & fbc_tb.dut.u_apb_regs.access_request
             & fbc_tb.dut.u_apb_regs.access_ack_sync));

endmodule

bind fbc_tb fbc_duty u_duty ();
