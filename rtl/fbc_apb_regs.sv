// APB3 register slave with its core-side half. Enable and bases live in the APB domain, status
// and counters in the core domain. A core-side access crosses by a four-phase request and
// acknowledge, and committed bases cross as data held stable while the commit request is up.
// After a reset the core reports itself up only once the APB side has seen it down and offered
// the committed bases again, so every core reset is seen here and no frame starts without them.

module fbc_apb_regs #(
  parameter int PALETTE_ENTRIES = fbc_pkg::PALETTE_ENTRIES
) (
  // APB domain, reset already synchronized
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Core domain, reset already synchronized
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_idle,
  input  logic        generation,
  input  logic        axi_error,
  input  logic        tlast_error,
  input  logic        block_start,
  input  logic        frame_start,
  input  logic        commit_take,
  output logic        core_enable,
  output logic        commit_offer,
  output logic [39:8] committed_data_base,
  output logic [39:3] committed_meta_base,
  output logic [39:8] committed_palette_base,
  output logic [1:0]  committed_coding
);

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h008;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h00C;
  localparam logic [11:0] ADDR_DATA_BASE_LO = 12'h010;
  localparam logic [11:0] ADDR_DATA_BASE_HI = 12'h014;
  localparam logic [11:0] ADDR_META_BASE_LO = 12'h018;
  localparam logic [11:0] ADDR_META_BASE_HI = 12'h01C;
  localparam logic [11:0] ADDR_PALETTE_BASE_LO = 12'h020;
  localparam logic [11:0] ADDR_PALETTE_BASE_HI = 12'h024;
  localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h028;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_PARAMS = 12'h030;
  localparam logic [11:0] ADDR_CODING = 12'h034;

  // Core-side register selects
  localparam logic [2:0] SELECT_STATUS = 3'd0;
  localparam logic [2:0] SELECT_ERROR = 3'd1;
  localparam logic [2:0] SELECT_ERROR_COUNT = 3'd2;
  localparam logic [2:0] SELECT_BLOCK_COUNT = 3'd3;
  localparam logic [2:0] SELECT_FRAME_COUNT = 3'd4;

  // Crossings into the APB domain
  logic core_released_out;
  logic core_released_sync;
  logic core_up_out;
  logic access_ack_out;
  logic commit_ack_out;
  logic core_up_sync;
  logic access_ack_sync;
  logic commit_ack_sync;

  // Taken as up at APB reset, so that an APB reset alone leaves no commit pending
  fbc_sync #(.RESET_VALUE(1'b1)) u_core_up_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (core_up_out),
    .sync_out (core_up_sync)
  );

  fbc_sync #(.RESET_VALUE(1'b1)) u_core_released_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (core_released_out),
    .sync_out (core_released_sync)
  );

  fbc_sync u_access_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (access_ack_out),
    .sync_out (access_ack_sync)
  );

  fbc_sync u_commit_ack_sync (
    .clk      (apb_clk),
    .rst_n    (apb_rst_n),
    .async_in (commit_ack_out),
    .sync_out (commit_ack_sync)
  );

  // Address decode
  logic       access_phase;
  logic       core_address;
  logic [2:0] core_select;

  assign access_phase = apb_psel & apb_penable;

  always_comb begin
    core_address = 1'b1;
    core_select = SELECT_STATUS;
    case (apb_paddr)
      ADDR_STATUS: core_select = SELECT_STATUS;
      ADDR_ERROR: core_select = SELECT_ERROR;
      ADDR_ERROR_COUNT: core_select = SELECT_ERROR_COUNT;
      ADDR_BLOCK_COUNT: core_select = SELECT_BLOCK_COUNT;
      ADDR_FRAME_COUNT: core_select = SELECT_FRAME_COUNT;
      default: core_address = 1'b0;
    endcase
  end

  // APB-side registers
  logic        enable;
  logic [39:8] shadow_data_base;
  logic [39:3] shadow_meta_base;
  logic [39:8] shadow_palette_base;
  logic [1:0]  shadow_coding;
  logic        commit_pending;
  logic        commit_made;
  logic        commit_request;
  logic        core_down_seen;
  logic        register_write;
  logic        commit_write;

  assign register_write = access_phase & apb_pwrite & ~core_address;
  assign commit_write = register_write & (apb_paddr == ADDR_CTRL) & apb_pwdata[1];

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      enable <= 1'b0;
      shadow_coding <= '0;
    end else if (register_write) begin
      case (apb_paddr)
        ADDR_CTRL: enable <= apb_pwdata[0];
        ADDR_CODING: shadow_coding <= apb_pwdata[1:0];
        default: ;
      endcase
    end
  end

  // Shadow bases, one clock gate for each written word
  localparam int WORDS = 6;
  localparam logic [11:0] WORD_ADDRESS [WORDS] = '{
    ADDR_DATA_BASE_LO, ADDR_DATA_BASE_HI, ADDR_META_BASE_LO,
    ADDR_META_BASE_HI, ADDR_PALETTE_BASE_LO, ADDR_PALETTE_BASE_HI
  };

  logic [WORDS-1:0] word_clk;
  logic [31:8]      shadow_data_low;
  logic [39:32]     shadow_data_high;
  logic [31:3]      shadow_meta_low;
  logic [39:32]     shadow_meta_high;
  logic [31:8]      shadow_palette_low;
  logic [39:32]     shadow_palette_high;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    fbc_clock_gate u_gate (
      .clk         (apb_clk),
      .enable      ((register_write & (apb_paddr == WORD_ADDRESS[word])) | ~apb_rst_n),
      .test_enable (scan_en),
      .gated_clk   (word_clk[word])
    );
  end

  always_ff @(posedge word_clk[0]) begin
    if (!apb_rst_n) begin
      shadow_data_low <= '0;
    end else begin
      shadow_data_low <= apb_pwdata[31:8];
    end
  end

  always_ff @(posedge word_clk[1]) begin
    if (!apb_rst_n) begin
      shadow_data_high <= '0;
    end else begin
      shadow_data_high <= apb_pwdata[7:0];
    end
  end

  always_ff @(posedge word_clk[2]) begin
    if (!apb_rst_n) begin
      shadow_meta_low <= '0;
    end else begin
      shadow_meta_low <= apb_pwdata[31:3];
    end
  end

  always_ff @(posedge word_clk[3]) begin
    if (!apb_rst_n) begin
      shadow_meta_high <= '0;
    end else begin
      shadow_meta_high <= apb_pwdata[7:0];
    end
  end

  always_ff @(posedge word_clk[4]) begin
    if (!apb_rst_n) begin
      shadow_palette_low <= '0;
    end else begin
      shadow_palette_low <= apb_pwdata[31:8];
    end
  end

  always_ff @(posedge word_clk[5]) begin
    if (!apb_rst_n) begin
      shadow_palette_high <= '0;
    end else begin
      shadow_palette_high <= apb_pwdata[7:0];
    end
  end

  assign shadow_data_base = {shadow_data_high, shadow_data_low};
  assign shadow_meta_base = {shadow_meta_high, shadow_meta_low};
  assign shadow_palette_base = {shadow_palette_high, shadow_palette_low};

  // The committed set changes only while no request can be up, with no commit pending or with
  // the core held in reset, so it is stable whenever the core may take it. It has no reset: an
  // APB reset drops the request at the same edge, and the core can still see the offer for two
  // of its cycles and take the set then.
  logic commit_accept;

  assign commit_accept = commit_write & (~commit_pending | ~core_released_sync);

  logic commit_clk;

  fbc_clock_gate u_commit_gate (
    .clk         (apb_clk),
    .enable      (commit_accept),
    .test_enable (scan_en),
    .gated_clk   (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    committed_data_base <= shadow_data_base;
    committed_meta_base <= shadow_meta_base;
    committed_palette_base <= shadow_palette_base;
    committed_coding <= shadow_coding;
  end

  // Commit handshake. Once a reset core is released the committed set, if there is one, is
  // offered again, and the core is told that we saw it down only when the offer stands. An
  // accepted commit raises the request at its own write wherever the handshake allows.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      commit_made <= 1'b0;
    end else if (commit_accept) begin
      commit_made <= 1'b1;
    end
  end

  logic commit_pending_next;
  logic commit_request_next;
  logic core_down_seen_next;

  always_comb begin
    commit_pending_next = commit_pending;
    commit_request_next = commit_request;
    core_down_seen_next = 1'b0;
    if (!core_released_sync) begin
      commit_request_next = 1'b0;
      if (commit_write) begin
        commit_pending_next = 1'b1;
      end
    end else if (!core_up_sync) begin
      if (commit_made | commit_write) begin
        commit_pending_next = 1'b1;
        commit_request_next = 1'b1;
      end
      core_down_seen_next = commit_request | ~(commit_made | commit_write);
    end else if (commit_request & commit_ack_sync & ~core_down_seen) begin
      commit_pending_next = 1'b0;
      commit_request_next = 1'b0;
    end else begin
      if (commit_write) begin
        commit_pending_next = 1'b1;
      end
      // A commit made while the acknowledge of the one before is still seen waits for it to fall
      if ((commit_pending | commit_write) & ~commit_ack_sync) begin
        commit_request_next = 1'b1;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      commit_pending <= 1'b0;
      commit_request <= 1'b0;
      core_down_seen <= 1'b0;
    end else begin
      commit_pending <= commit_pending_next;
      commit_request <= commit_request_next;
      core_down_seen <= core_down_seen_next;
    end
  end

  // The enable as the core sees it. It follows CTRL.enable, but while an accepted commit is
  // pending it rises only once the commit's request has been up for a cycle, because the two
  // cross through separate synchronizers and either may be taken a core edge late.
  logic enable_next;
  logic enable_to_core;

  assign enable_next = (register_write & (apb_paddr == ADDR_CTRL)) ? apb_pwdata[0] : enable;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      enable_to_core <= 1'b0;
    end else begin
      enable_to_core <= enable_next & (enable_to_core | commit_request | ~commit_pending_next);
    end
  end

  // Core-side access handshake
  logic        access_request;
  logic        access_done;
  logic [2:0]  access_select;
  logic        access_write;
  logic [1:0]  access_clear;
  logic [31:0] access_read_data;
  logic [31:0] core_read_data;
  logic        core_access;
  logic        access_end;

  assign core_access = access_phase & core_address;
  assign access_end = core_access & apb_pready;

  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      access_request <= 1'b0;
      access_done <= 1'b0;
      access_select <= SELECT_STATUS;
      access_write <= 1'b0;
      access_clear <= 2'b00;
    end else begin
      if (!core_up_sync) begin
        access_request <= 1'b0;
      end else if (core_access & ~access_request & ~access_done & ~access_ack_sync) begin
        access_request <= 1'b1;
        access_select <= core_select;
        access_write <= apb_pwrite;
        access_clear <= apb_pwdata[1:0];
      end else if (access_request & access_ack_sync) begin
        access_request <= 1'b0;
      end
      if (access_end) begin
        access_done <= 1'b0;
      end else if (core_up_sync & access_request & access_ack_sync) begin
        access_done <= 1'b1;
      end
    end
  end

  logic read_data_clk;

  fbc_clock_gate u_read_data_gate (
    .clk         (apb_clk),
    .enable      ((core_up_sync & access_request & access_ack_sync) | ~apb_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!apb_rst_n) begin
      access_read_data <= '0;
    end else begin
      access_read_data <= core_read_data;
    end
  end

  // Read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (apb_paddr)
      ADDR_CTRL: read_data = {30'd0, commit_pending, enable};
      ADDR_STATUS: read_data = access_read_data | {30'd0, commit_pending, 1'b0};
      ADDR_ERROR: read_data = access_read_data;
      ADDR_ERROR_COUNT: read_data = access_read_data;
      ADDR_DATA_BASE_LO: read_data = {shadow_data_base[31:8], 8'd0};
      ADDR_DATA_BASE_HI: read_data = {24'd0, shadow_data_base[39:32]};
      ADDR_META_BASE_LO: read_data = {shadow_meta_base[31:3], 3'd0};
      ADDR_META_BASE_HI: read_data = {24'd0, shadow_meta_base[39:32]};
      ADDR_PALETTE_BASE_LO: read_data = {shadow_palette_base[31:8], 8'd0};
      ADDR_PALETTE_BASE_HI: read_data = {24'd0, shadow_palette_base[39:32]};
      ADDR_BLOCK_COUNT: read_data = access_read_data;
      ADDR_FRAME_COUNT: read_data = access_read_data;
      ADDR_PARAMS: read_data = {24'd0, 8'(PALETTE_ENTRIES)};
      ADDR_CODING: read_data = {30'd0, shadow_coding};
      default: read_data = '0;
    endcase
  end

  // A core-side access completes at once with an error while the core is down
  logic access_refused;

  assign access_refused = core_address & ~access_done & ~core_up_sync;
  assign apb_pready = apb_rst_n & (~core_address | access_done | ~core_up_sync);
  assign apb_pslverr = access_refused;
  assign apb_prdata = access_refused ? 32'd0 : read_data;

  // Crossings into the core domain
  logic enable_sync;
  logic core_down_seen_sync;
  logic access_request_sync;
  logic commit_request_sync;

  fbc_sync u_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (enable_to_core),
    .sync_out (enable_sync)
  );

  fbc_sync u_core_down_seen_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (core_down_seen),
    .sync_out (core_down_seen_sync)
  );

  fbc_sync u_access_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (access_request),
    .sync_out (access_request_sync)
  );

  fbc_sync u_commit_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (commit_request),
    .sync_out (commit_request_sync)
  );

  // Core-side state
  logic        core_up;
  logic        access_ack;
  logic        commit_ack;
  logic        axi_error_flag;
  logic        tlast_error_flag;
  logic [15:0] error_count;
  logic [31:0] block_count;
  logic [31:0] frame_count;
  logic        serve;
  logic        clear_errors;

  // Outputs to the APB side fall with the reset itself, also with no core clock
  assign core_released_out = rst_n;
  assign core_up_out = core_up & rst_n;
  assign access_ack_out = access_ack & rst_n;
  assign commit_ack_out = commit_ack & rst_n;

  assign core_enable = enable_sync & core_up;
  assign commit_offer = commit_request_sync & ~commit_ack & core_up;
  assign serve = access_request_sync & ~access_ack & core_up;
  assign clear_errors = serve & access_write & (access_select == SELECT_ERROR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
      access_ack <= 1'b0;
      commit_ack <= 1'b0;
    end else begin
      if (core_down_seen_sync) begin
        core_up <= 1'b1;
      end
      if (serve) begin
        access_ack <= 1'b1;
      end else if (!access_request_sync) begin
        access_ack <= 1'b0;
      end
      if (commit_take) begin
        commit_ack <= 1'b1;
      end else if (!commit_request_sync) begin
        commit_ack <= 1'b0;
      end
    end
  end

  // Status flags, a new error wins over its clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error_flag <= 1'b0;
      tlast_error_flag <= 1'b0;
    end else begin
      if (axi_error) begin
        axi_error_flag <= 1'b1;
      end else if (clear_errors & access_clear[0]) begin
        axi_error_flag <= 1'b0;
      end
      if (tlast_error) begin
        tlast_error_flag <= 1'b1;
      end else if (clear_errors & access_clear[1]) begin
        tlast_error_flag <= 1'b0;
      end
    end
  end

  // Counters
  logic error_count_clk;
  logic block_count_clk;
  logic frame_count_clk;

  fbc_clock_gate u_error_count_gate (
    .clk         (clk),
    .enable      ((axi_error & (error_count != 16'hFFFF)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (error_count_clk)
  );

  fbc_clock_gate u_block_count_gate (
    .clk         (clk),
    .enable      (block_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_count_clk)
  );

  fbc_clock_gate u_frame_count_gate (
    .clk         (clk),
    .enable      (frame_start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge error_count_clk) begin
    if (!rst_n) begin
      error_count <= 16'd0;
    end else begin
      error_count <= error_count + 16'd1;
    end
  end

  always_ff @(posedge block_count_clk) begin
    if (!rst_n) begin
      block_count <= 32'd0;
    end else begin
      block_count <= block_count + 32'd1;
    end
  end

  always_ff @(posedge frame_count_clk) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Read data, held for the APB side while the acknowledge is up. It has no reset, so a core
  // reset that meets an acknowledge already on its way leaves a whole word behind.
  logic serve_clk;

  fbc_clock_gate u_serve_gate (
    .clk         (clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (serve_clk)
  );

  always_ff @(posedge serve_clk) begin
    case (access_select)
      SELECT_STATUS: core_read_data <= {27'd0, tlast_error_flag, axi_error_flag, generation, 1'b0, core_idle};
      SELECT_ERROR: core_read_data <= {30'd0, tlast_error_flag, axi_error_flag};
      SELECT_ERROR_COUNT: core_read_data <= {16'd0, error_count};
      SELECT_BLOCK_COUNT: core_read_data <= block_count;
      default: core_read_data <= frame_count;
    endcase
  end

endmodule
