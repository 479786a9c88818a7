// AXI4 write master. It fetches block descriptors from the metadata queue and writes, per block,
// the payload burst from the staging ring and the metadata beat, preceded by the palette record
// when the block opens a new generation. Address and data sides walk the same descriptors on
// their own, and W beats are read one cycle ahead into a three-entry buffer so that W streams
// without gaps while wready is high. Each generation has its own base set, loaded at frame start.

module fbc_axi_writer #(
  parameter int RECORD_BEATS = fbc_pkg::RECORD_BEATS,
  localparam int RECORD_BEAT_BITS = (RECORD_BEATS > 1) ? $clog2(RECORD_BEATS) : 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        port_rst_n,
  input  logic                        scan_en,

  // Metadata queue
  input  logic [7:0]                  meta_write_pointer,
  output logic [7:0]                  meta_read_pointer,
  output logic                        meta_read_enable,
  output logic [6:0]                  meta_read_address,
  input  logic [63:0]                 meta_read_data,

  // Staging ring
  input  logic [6:0]                  stage_write_pointer,
  output logic [6:0]                  stage_read_pointer,
  output logic                        stage_read_enable,
  output logic [5:0]                  stage_read_address,
  input  logic [127:0]                stage_read_data,

  // Palette record
  output logic [RECORD_BEAT_BITS-1:0] record_beat,
  input  logic [127:0]                record_data,
  output logic                        record_taken,
  input  logic                        rank_done,

  // Frames and base sets
  input  logic                        frame_start,
  input  logic                        generation,
  input  logic                        commit_offer,
  input  logic [39:8]                 committed_data_base,
  input  logic [39:3]                 committed_meta_base,
  input  logic [39:8]                 committed_palette_base,
  output logic                        commit_take,
  output logic                        block_done,
  output logic                        block_done_generation,

  // AXI write address
  output logic [39:0]                 m_axi_awaddr,
  output logic [7:0]                  m_axi_awlen,
  output logic                        m_axi_awvalid,
  input  logic                        m_axi_awready,

  // AXI write data
  output logic [127:0]                m_axi_wdata,
  output logic [15:0]                 m_axi_wstrb,
  output logic                        m_axi_wlast,
  output logic                        m_axi_wvalid,
  input  logic                        m_axi_wready,

  // AXI write response
  input  logic [1:0]                  m_axi_bresp,
  input  logic                        m_axi_bvalid,
  output logic                        m_axi_bready,

  output logic                        axi_error,
  output logic                        writer_idle
);

  typedef enum logic [1:0] {
    STEP_START,
    STEP_RECORD,
    STEP_PAYLOAD,
    STEP_META
  } step_t;

  localparam logic [7:0] RECORD_LENGTH = 8'(RECORD_BEATS - 1);
  localparam logic [3:0] RECORD_LAST = 4'(RECORD_BEATS - 1);

  // Base sets, one per generation
  logic [39:8] data_base [2];
  logic [39:3] meta_base [2];
  logic [39:8] palette_base [2];

  assign commit_take = frame_start & commit_offer;

  for (genvar g = 0; g < 2; g++) begin : g_base_set
    logic load;
    logic set_clk;

    assign load = frame_start & (generation == 1'(g));

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    logic [39:8] set_data_base;
    logic [39:3] set_meta_base;
    logic [39:8] set_palette_base;

    always_ff @(posedge set_clk) begin
      if (!rst_n) begin
        set_data_base <= '0;
        set_meta_base <= '0;
        set_palette_base <= '0;
      end else if (commit_offer) begin
        set_data_base <= committed_data_base;
        set_meta_base <= committed_meta_base;
        set_palette_base <= committed_palette_base;
      end else begin
        set_data_base <= data_base[1 - g];
        set_meta_base <= meta_base[1 - g];
        set_palette_base <= palette_base[1 - g];
      end
    end

    assign data_base[g] = set_data_base;
    assign meta_base[g] = set_meta_base;
    assign palette_base[g] = set_palette_base;
  end

  // Descriptor ring, shared by the address and data sides
  logic [63:0] descriptor [2];
  logic        descriptor_upper [2];
  logic [1:0]  descriptor_write;
  logic [1:0]  aw_pointer;
  logic [1:0]  w_pointer;
  logic        fetch_pending;
  logic [1:0]  aw_used;
  logic [1:0]  w_used;
  logic [1:0]  ring_used;
  logic        fetch;

  assign aw_used = descriptor_write - aw_pointer;
  assign w_used = descriptor_write - w_pointer;
  assign ring_used = (aw_used > w_used) ? aw_used : w_used;
  assign fetch = (meta_read_pointer != meta_write_pointer)
               & ((ring_used + {1'b0, fetch_pending}) < 2'd2);

  assign meta_read_enable = fetch;
  assign meta_read_address = meta_read_pointer[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      descriptor_write <= 2'd0;
    end else begin
      fetch_pending <= fetch;
      if (fetch_pending) begin
        descriptor_write <= descriptor_write + 2'd1;
      end
    end
  end

  logic fetch_clk;

  fbc_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (!rst_n) begin
      meta_read_pointer <= 8'd0;
    end else begin
      meta_read_pointer <= meta_read_pointer + 8'd1;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_descriptor
    logic entry_clk;

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fetch_pending & (descriptor_write[0] == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [63:0] entry;
    logic        entry_upper;

    // The metadata word's byte lane follows bit 3 of meta_base + 8*index. It is taken at fetch,
    // while the block's base set is certain to stand; the set can be reloaded for the frame two
    // on before the W side sends this block's metadata beat.
    always_ff @(posedge entry_clk) begin
      entry <= meta_read_data;
      entry_upper <= meta_read_data[40] ^ meta_base[meta_read_data[7]][3];
    end

    assign descriptor[e] = entry;
    assign descriptor_upper[e] = entry_upper;
  end

  // Address side
  logic        aw_available;
  logic [23:0] aw_index;
  logic [4:0]  aw_beats;
  logic        aw_generation;
  step_t       aw_step;
  step_t       aw_current;
  logic        aw_last_generation;
  logic [7:0]  writes_open;
  logic        aw_load;
  logic [39:0] aw_next_address;
  logic [7:0]  aw_next_length;

  assign aw_available = aw_pointer != descriptor_write;
  assign aw_index = descriptor[aw_pointer[0]][63:40];
  assign aw_beats = descriptor[aw_pointer[0]][6:2];
  assign aw_generation = descriptor[aw_pointer[0]][7];

  always_comb begin
    aw_current = aw_step;
    if (aw_step == STEP_START) begin
      if (aw_generation != aw_last_generation) begin
        aw_current = STEP_RECORD;
      end else if (aw_beats != 5'd0) begin
        aw_current = STEP_PAYLOAD;
      end else begin
        aw_current = STEP_META;
      end
    end
  end

  // Addresses of the head descriptor, registered to keep the adders off the load path. They are
  // used one cycle after the head changes. Data and metadata addresses wrap at 2^40.
  logic [39:8] aw_palette_upper;
  logic [39:8] aw_data_upper;
  logic [39:3] aw_meta_upper;
  logic [1:0]  aw_sum_pointer;
  logic        aw_sum_valid;

  always_ff @(posedge clk) begin
    aw_palette_upper <= palette_base[aw_generation];
    aw_data_upper <= data_base[aw_generation] + {8'd0, aw_index};
    aw_meta_upper <= meta_base[aw_generation] + {13'd0, aw_index};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_sum_pointer <= 2'd0;
      aw_sum_valid <= 1'b0;
    end else begin
      aw_sum_pointer <= aw_pointer;
      aw_sum_valid <= aw_available;
    end
  end

  always_comb begin
    case (aw_current)
      STEP_RECORD: begin
        aw_next_address = {aw_palette_upper, 8'd0};
        aw_next_length = RECORD_LENGTH;
      end
      STEP_PAYLOAD: begin
        aw_next_address = {aw_data_upper, 8'd0};
        aw_next_length = {3'd0, aw_beats - 5'd1};
      end
      default: begin
        aw_next_address = {aw_meta_upper, 3'd0};
        aw_next_length = 8'd0;
      end
    endcase
  end

  // One address register drives the port, loaded only while empty, so awready clears its valid
  // bit and nothing else. A block needs at most three addresses, one every two cycles is enough.
  // Writes are counted from address load to response, and held below the counter's limit.
  logic aw_valid;
  logic b_taken;

  assign aw_load = aw_available
                 & aw_sum_valid
                 & (aw_sum_pointer == aw_pointer)
                 & ~aw_valid
                 & (writes_open != 8'hFF);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_step <= STEP_START;
      aw_last_generation <= 1'b1;
      aw_pointer <= 2'd0;
      block_done <= 1'b0;
      block_done_generation <= 1'b0;
    end else begin
      block_done <= aw_load & (aw_current == STEP_META);
      block_done_generation <= aw_generation;
      if (aw_load) begin
        case (aw_current)
          STEP_RECORD: begin
            aw_last_generation <= aw_generation;
            aw_step <= (aw_beats != 5'd0) ? STEP_PAYLOAD : STEP_META;
          end
          STEP_PAYLOAD: begin
            aw_step <= STEP_META;
          end
          default: begin
            aw_step <= STEP_START;
            aw_pointer <= aw_pointer + 2'd1;
          end
        endcase
      end
    end
  end

  assign m_axi_awvalid = aw_valid & port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
    end else if (aw_load) begin
      aw_valid <= 1'b1;
    end else if (m_axi_awready) begin
      aw_valid <= 1'b0;
    end
  end

  logic address_clk;

  fbc_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (aw_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (!rst_n) begin
      m_axi_awaddr <= 40'd0;
      m_axi_awlen <= 8'd0;
    end else begin
      m_axi_awaddr <= aw_next_address;
      m_axi_awlen <= aw_next_length;
    end
  end

  // Responses
  assign m_axi_bready = port_rst_n;
  assign b_taken = m_axi_bvalid & m_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= b_taken & (m_axi_bresp != 2'b00);
    end
  end

  logic writes_load;
  logic writes_clk;

  assign writes_load = (aw_load & ~b_taken) | (b_taken & ~aw_load & (writes_open != 8'd0));

  fbc_clock_gate u_writes_gate (
    .clk         (clk),
    .enable      (writes_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (writes_clk)
  );

  always_ff @(posedge writes_clk) begin
    if (!rst_n) begin
      writes_open <= 8'd0;
    end else begin
      writes_open <= aw_load ? writes_open + 8'd1 : writes_open - 8'd1;
    end
  end

  // Data side
  logic        w_available;
  logic [4:0]  w_beats;
  logic        w_generation;
  step_t       w_step;
  step_t       w_current;
  logic        w_last_generation;
  logic [3:0]  w_beat;
  logic [1:0]  w_count;
  logic        issue_pending;
  logic        stage_available;
  logic        issue;
  logic        issue_last;

  assign w_available = w_pointer != descriptor_write;
  assign w_beats = descriptor[w_pointer[0]][6:2];
  assign w_generation = descriptor[w_pointer[0]][7];
  assign stage_available = stage_read_pointer != stage_write_pointer;

  always_comb begin
    w_current = w_step;
    if (w_step == STEP_START) begin
      if (w_generation != w_last_generation) begin
        w_current = STEP_RECORD;
      end else if (w_beats != 5'd0) begin
        w_current = STEP_PAYLOAD;
      end else begin
        w_current = STEP_META;
      end
    end
  end

  // Beats are issued while the buffer and the beat in flight leave room
  assign issue = w_available
               & ((w_count + {1'b0, issue_pending}) < 2'd3)
               & ((w_current != STEP_PAYLOAD) | stage_available);

  always_comb begin
    case (w_current)
      STEP_RECORD: issue_last = w_beat == RECORD_LAST;
      STEP_PAYLOAD: issue_last = {1'b0, w_beat} == (w_beats - 5'd1);
      default: issue_last = 1'b1;
    endcase
  end

  assign stage_read_enable = issue & (w_current == STEP_PAYLOAD);
  assign stage_read_address = stage_read_pointer[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_step <= STEP_START;
      w_last_generation <= 1'b1;
      w_pointer <= 2'd0;
      w_beat <= 4'd0;
      stage_read_pointer <= 7'd0;
      record_beat <= '0;
    end else if (issue) begin
      w_beat <= issue_last ? 4'd0 : w_beat + 4'd1;
      case (w_current)
        STEP_RECORD: begin
          record_beat <= w_beat[RECORD_BEAT_BITS-1:0];
          if (issue_last) begin
            w_last_generation <= w_generation;
            w_step <= (w_beats != 5'd0) ? STEP_PAYLOAD : STEP_META;
          end else begin
            w_step <= STEP_RECORD;
          end
        end
        STEP_PAYLOAD: begin
          stage_read_pointer <= stage_read_pointer + 7'd1;
          w_step <= issue_last ? STEP_META : STEP_PAYLOAD;
        end
        default: begin
          w_step <= STEP_START;
          w_pointer <= w_pointer + 2'd1;
        end
      endcase
    end
  end

  // Beat in flight, one cycle behind its issue
  step_t issue_kind;
  logic  issue_is_last;
  logic  issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pending <= 1'b0;
      issue_kind <= STEP_START;
      issue_is_last <= 1'b0;
      issue_slot <= 1'b0;
    end else begin
      issue_pending <= issue;
      issue_kind <= w_current;
      issue_is_last <= issue_last;
      issue_slot <= w_pointer[0];
    end
  end

  // The descriptor of a metadata beat stays in the ring for the cycle after its issue, because
  // a refetched entry is written two cycles after the slot is freed.
  logic [39:0]  issue_descriptor;
  logic [63:0]  meta_word;
  logic         meta_upper;
  logic [127:0] push_data;
  logic [1:0]   push_strobe;

  assign issue_descriptor = descriptor[issue_slot][39:0];
  assign meta_word = {24'd0, issue_descriptor[39:0]};
  assign meta_upper = descriptor_upper[issue_slot];

  always_comb begin
    case (issue_kind)
      STEP_RECORD: begin
        push_data = record_data;
        push_strobe = 2'b11;
      end
      STEP_PAYLOAD: begin
        push_data = stage_read_data;
        push_strobe = 2'b11;
      end
      default: begin
        push_data = meta_upper ? {meta_word, 64'd0} : {64'd0, meta_word};
        push_strobe = meta_upper ? 2'b10 : 2'b01;
      end
    endcase
  end

  // Record taken once its last beat is in the buffer, until the new palette is ranked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_taken <= 1'b0;
    end else if (issue_pending & issue_is_last & (issue_kind == STEP_RECORD)) begin
      record_taken <= 1'b1;
    end else if (rank_done) begin
      record_taken <= 1'b0;
    end
  end

  // Data buffer. The port is driven by the output register, backed by two entries that take a
  // beat when the output register is busy, so wready only steers the output register.
  logic [127:0] w_entry_data [2];
  logic [1:0]   w_entry_strobe [2];
  logic         w_entry_last [2];
  logic [1:0]   w_stored;
  logic         w_write_slot;
  logic         w_read_slot;
  logic         w_valid;
  logic [1:0]   w_output_strobe;
  logic         w_output_load;
  logic         w_from_store;
  logic         w_from_push;
  logic         w_store;

  assign w_count = {1'b0, w_valid} + w_stored;
  assign w_output_load = ~w_valid | m_axi_wready;
  assign w_from_store = w_output_load & (w_stored != 2'd0);
  assign w_from_push = w_output_load & (w_stored == 2'd0) & issue_pending;
  assign w_store = issue_pending & ~w_from_push;

  assign m_axi_wvalid = w_valid & port_rst_n;
  assign m_axi_wstrb = {{8{w_output_strobe[1]}}, {8{w_output_strobe[0]}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_stored <= 2'd0;
      w_write_slot <= 1'b0;
      w_read_slot <= 1'b0;
    end else begin
      w_stored <= w_stored + {1'b0, w_store} - {1'b0, w_from_store};
      if (w_store) begin
        w_write_slot <= ~w_write_slot;
      end
      if (w_from_store) begin
        w_read_slot <= ~w_read_slot;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_w_entry
    logic         entry_clk;
    logic [127:0] entry_data;
    logic [1:0]   entry_strobe;
    logic         entry_last;

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (w_store & (w_write_slot == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
      entry_strobe <= push_strobe;
      entry_last <= issue_is_last;
    end

    assign w_entry_data[e] = entry_data;
    assign w_entry_strobe[e] = entry_strobe;
    assign w_entry_last[e] = entry_last;
  end

  // Output register, data without reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_valid <= 1'b0;
      w_output_strobe <= 2'b00;
      m_axi_wlast <= 1'b0;
    end else if (w_output_load) begin
      w_valid <= w_from_store | w_from_push;
      if (w_from_store) begin
        w_output_strobe <= w_entry_strobe[w_read_slot];
        m_axi_wlast <= w_entry_last[w_read_slot];
      end else if (w_from_push) begin
        w_output_strobe <= push_strobe;
        m_axi_wlast <= issue_is_last;
      end
    end
  end

  // The data register loads whenever the port may move, so wready drives only its enable and no
  // select of the buffer behind it. While wvalid is low the data is free.
  logic [127:0] w_next_data;

  assign w_next_data = (w_stored != 2'd0) ? w_entry_data[w_read_slot] : push_data;

  always_ff @(posedge clk) begin
    if (w_output_load) begin
      m_axi_wdata <= w_next_data;
    end
  end

  assign writer_idle = (meta_read_pointer == meta_write_pointer)
                     & ~fetch_pending
                     & (aw_pointer == descriptor_write)
                     & (w_pointer == descriptor_write)
                     & ~issue_pending
                     & (w_count == 2'd0)
                     & (writes_open == 8'd0);

endmodule
