// Enable and commit order across the register slave's crossing into the core

`timescale 1ns/1ps

module fbc_commit_window_tb;

  localparam real CORE_HALF_NS = 0.5;
  localparam real APB_HALF_NS = 5.0;
  localparam int ENABLE_LIMIT = 100;
  localparam int WAIT_LIMIT = 20;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int PHASES = 3;
  localparam int PHASE_PS [PHASES] = '{250, 500, 750};
  localparam int WINDOW_STEPS = 4;
  localparam int POWER_ON_EDGES = 10;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_DATA_BASE_LO = 12'h010;
  localparam logic [11:0] ADDR_DATA_BASE_HI = 12'h014;
  localparam logic [11:0] ADDR_META_BASE_LO = 12'h018;
  localparam logic [11:0] ADDR_META_BASE_HI = 12'h01C;
  localparam logic [11:0] ADDR_PALETTE_BASE_LO = 12'h020;
  localparam logic [11:0] ADDR_PALETTE_BASE_HI = 12'h024;
  localparam logic [11:0] ADDR_CODING = 12'h034;

  typedef struct packed {
    logic [39:8] data_base;
    logic [39:3] meta_base;
    logic [39:8] palette_base;
    logic [1:0]  coding;
  } base_set_t;

  // Clocks
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  real  apb_stretch_ns = 0.0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // The low phase after a rising edge can be stretched once, which moves every later edge
  // against core_clk
  initial begin
    #(CORE_HALF_NS + 0.25);
    forever begin
      apb_clk = 1'b1;
      #(APB_HALF_NS);
      apb_clk = 1'b0;
      #(APB_HALF_NS + apb_stretch_ns);
      apb_stretch_ns = 0.0;
    end
  end

  // Device under test
  logic        apb_rst_n = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        commit_take;
  logic        core_enable;
  logic        commit_offer;
  logic [39:8] committed_data_base;
  logic [39:3] committed_meta_base;
  logic [39:8] committed_palette_base;
  logic [1:0]  committed_coding;

  // The core takes every offer at once, as a frame start with a block waiting would
  assign commit_take = commit_offer;

  fbc_apb_regs dut (
    .apb_clk, .apb_rst_n, .scan_en (1'b0),
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_prdata, .apb_pready,
    .apb_pslverr,
    .clk (core_clk), .rst_n,
    .core_idle (1'b1), .generation (1'b0), .axi_error (1'b0), .tlast_error (1'b0),
    .block_start (1'b0), .frame_start (commit_take), .commit_take,
    .core_enable, .commit_offer,
    .committed_data_base, .committed_meta_base, .committed_palette_base, .committed_coding
  );

  // Failures
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $error("%s", message);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the bench did not finish");
    $display("COMMIT WINDOW FAIL");
    $finish;
  end

  // Base sets
  function automatic base_set_t make_set(input int seed, input logic [1:0] coding);
    base_set_t set;
    set.data_base = 32'hA100_0000 + 32'(seed) * 32'h0001_0203;
    set.meta_base = {8'h50 + 8'(seed), 29'h0100_0000 + 29'(seed) * 29'h0000_0F0F};
    set.palette_base = 32'hC300_0000 + 32'(seed) * 32'h0003_0001;
    set.coding = coding;
    return set;
  endfunction

  function automatic base_set_t offered_set();
    return {committed_data_base, committed_meta_base, committed_palette_base, committed_coding};
  endfunction

  // Every take must carry the set committed last
  base_set_t expected_set;
  int takes = 0;

  always @(posedge core_clk) begin
    if (commit_take === 1'b1) begin
      takes++;
      if (offered_set() !== expected_set) begin
        fail($sformatf("set taken at %0t is %h, committed was %h", $realtime, offered_set(), expected_set));
      end
    end
  end

  // Where CTRL.commit falls, seen between edges
  int   apb_edge = 0;
  int   commit_fall_edge = -1;
  logic pending_before = 1'b0;

  always @(negedge apb_clk) begin
    if (pending_before === 1'b1 && dut.commit_pending === 1'b0) begin
      commit_fall_edge = apb_edge;
    end
    pending_before = dut.commit_pending;
  end

  // APB driver
  task automatic apb_tick();
    @(posedge apb_clk);
    apb_edge++;
  endtask

  task automatic apb_ticks(input int count);
    repeat (count) apb_tick();
  endtask

  // Set up in the current cycle, so an access without wait states completes at the second edge
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_tick();
    apb_penable <= 1'b1;
    apb_tick();
    while (apb_pready !== 1'b1) begin
      apb_tick();
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of 0x%03h ended with an error response", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic write_bases(input base_set_t set);
    apb_write(ADDR_DATA_BASE_LO, {set.data_base[31:8], 8'd0});
    apb_write(ADDR_DATA_BASE_HI, {24'd0, set.data_base[39:32]});
    apb_write(ADDR_META_BASE_LO, {set.meta_base[31:3], 3'd0});
    apb_write(ADDR_META_BASE_HI, {24'd0, set.meta_base[39:32]});
    apb_write(ADDR_PALETTE_BASE_LO, {set.palette_base[31:8], 8'd0});
    apb_write(ADDR_PALETTE_BASE_HI, {24'd0, set.palette_base[39:32]});
  endtask

  // Core-side reads end with an error response until the APB side sees the core up
  task automatic wait_core_up(input string name);
    logic [31:0] data;
    logic        error;
    for (int attempt = 0; attempt < WAIT_LIMIT; attempt++) begin
      apb_read(ADDR_STATUS, data, error);
      if (error === 1'b0) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS still refused after %0d reads", name, WAIT_LIMIT));
  endtask

  task automatic wait_commit_taken(input string name);
    logic [31:0] data;
    logic        error;
    for (int attempt = 0; attempt < WAIT_LIMIT; attempt++) begin
      apb_read(ADDR_CTRL, data, error);
      if (data[1] === 1'b0) begin
        return;
      end
    end
    fail($sformatf("%s: CTRL.commit still 1 after %0d reads", name, WAIT_LIMIT));
  endtask

  // Resets, each applied and released at an edge of its own clock
  task automatic reset_both(input string name);
    apb_rst_n <= 1'b0;
    @(posedge core_clk);
    rst_n <= 1'b0;
    apb_ticks(4);
    apb_rst_n <= 1'b1;
    apb_ticks(2);
    @(posedge core_clk);
    rst_n <= 1'b1;
    apb_tick();
    wait_core_up(name);
    apb_ticks(2);
  endtask

  // Moves the next apb_clk edges to phase_ps after a core_clk edge
  task automatic set_phase(input int phase_ps);
    longint now_ps;
    int     current_ps;
    now_ps = longint'($realtime * 1000.0);
    current_ps = int'((now_ps - 500) % 1000);
    apb_stretch_ns = real'((phase_ps - current_ps + 1000) % 1000) / 1000.0;
    apb_tick();
    now_ps = longint'($realtime * 1000.0);
    if ((now_ps - 500) % 1000 != phase_ps) begin
      fail($sformatf("apb_clk edge at %0d ps is not at phase %0d ps", now_ps, phase_ps));
    end
  endtask

  // Watch core_clk edges after a CTRL write with enable set. The core acts on core_enable at the
  // first edge at which it is high. A commit written with it must be offered at least one edge
  // before, or taken before, because the enable and the request cross through separate
  // synchronizers and in silicon either may be taken an edge late. Both outputs are also gated by
  // the core's own up flag, so an offer that rises with it at the same edge is in time.
  task automatic watch_enable(input bit commit_written, output int enable_edge, output string outcome);
    bit taken = 1'b0;
    bit offered = 1'b0;
    bit was_up = (dut.core_up === 1'b1);
    enable_edge = 0;
    outcome = "core_enable never rose";
    for (int edge_count = 1; edge_count <= ENABLE_LIMIT; edge_count++) begin
      @(posedge core_clk);
      if (core_enable === 1'b1) begin
        enable_edge = edge_count;
        if (!commit_written) begin
          outcome = (commit_offer === 1'b0) ? "no offer" : "an offer with no commit";
        end else if (taken) begin
          outcome = "set taken before";
        end else if (offered) begin
          outcome = "offer an edge ahead";
        end else if (commit_offer === 1'b1 && !was_up) begin
          outcome = "offer as the core comes up";
        end else if (commit_offer === 1'b1) begin
          outcome = "offer only at the same edge";
        end else begin
          outcome = "no offer";
        end
        return;
      end
      taken |= (commit_take === 1'b1);
      offered = (commit_offer === 1'b1);
      was_up = (dut.core_up === 1'b1);
    end
  endtask

  // Enable without a commit
  task automatic enable_case(input int phase_ps);
    string  name;
    int     failures_before;
    int     takes_before;
    int     enable_edge;
    string  outcome;
    name = $sformatf("enable   phase %0d ps, CTRL = 0x1", phase_ps);
    failures_before = failures;
    takes_before = takes;
    apb_write(ADDR_CTRL, 32'h1);
    if (core_enable !== 1'b0) begin
      fail($sformatf("%s: core_enable already high at the write", name));
    end
    watch_enable(1'b0, enable_edge, outcome);
    if (enable_edge == 0) begin
      fail($sformatf("%s: core_enable did not rise within %0d core_clk edges", name, ENABLE_LIMIT));
    end else if (enable_edge - 1 < 2 || enable_edge - 1 > 3) begin
      fail($sformatf("%s: core_enable rose at core edge %0d after the write, not 2 to 3", name, enable_edge - 1));
    end
    if (outcome != "no offer" || takes != takes_before) begin
      fail($sformatf("%s: %s, %0d takes", name, outcome, takes - takes_before));
    end
    $display("%s: core_enable rose at core edge %0d after the write, %s: %s", name, enable_edge - 1,
             outcome, failures == failures_before ? "pass" : "FAIL");
  endtask

  // Commit with enable on, then clear enable while the commit is pending.
  // Returns the edges of the commit and of the enable-off write.
  task automatic commit_then_stop(input base_set_t set, output int commit_edge, output int stop_edge);
    apb_write(ADDR_CTRL, 32'h1);
    write_bases(set);
    apb_write(ADDR_CODING, {30'd0, set.coding});
    expected_set = set;
    commit_fall_edge = -1;
    apb_write(ADDR_CTRL, 32'h3);
    commit_edge = apb_edge;
    apb_write(ADDR_CTRL, 32'h0);
    stop_edge = apb_edge;
  endtask

  // Where CTRL.commit falls after a commit that the core takes at once
  task automatic measure_fall(input int phase_ps, input int seed, output int fall_offset);
    string name;
    int    commit_edge;
    int    stop_edge;
    name = $sformatf("window   phase %0d ps, locating E", phase_ps);
    commit_then_stop(make_set(seed, 2'(seed)), commit_edge, stop_edge);
    for (int wait_count = 0; wait_count < WAIT_LIMIT && commit_fall_edge < 0; wait_count++) begin
      apb_tick();
    end
    fall_offset = commit_fall_edge - commit_edge;
    if (commit_fall_edge < 0) begin
      fail($sformatf("%s: CTRL.commit did not fall within %0d edges", name, WAIT_LIMIT));
      fall_offset = -1;
    end else if (commit_fall_edge <= stop_edge) begin
      fail($sformatf("%s: CTRL.commit fell at edge %0d, not after the enable-off write at %0d", name,
                     commit_fall_edge, stop_edge));
      fall_offset = -1;
    end
    wait_commit_taken(name);
    $display("%s: CTRL.commit falls at the commit's edge + %0d", name, fall_offset);
  endtask

  // Acknowledge window. CTRL = 0x3 completes step edges after E, the edge at which CTRL.commit
  // falls once the core has taken the set before.
  task automatic window_case(input int phase_ps, input int seed, input int fall_offset, input int step);
    string name;
    int    failures_before;
    int    takes_before;
    int    commit_edge;
    int    stop_edge;
    int    write_edge;
    int    enable_edge;
    string outcome;
    name = $sformatf("window   phase %0d ps, write at E+%0d", phase_ps, step);
    failures_before = failures;
    takes_before = takes;
    commit_then_stop(make_set(seed, 2'(seed)), commit_edge, stop_edge);
    write_edge = commit_edge + fall_offset + step;
    if (write_edge - 2 < apb_edge) begin
      fail($sformatf("%s: the write cannot complete at edge %0d", name, write_edge));
      return;
    end
    apb_ticks(write_edge - 2 - apb_edge);
    apb_write(ADDR_CTRL, 32'h3);
    if (commit_fall_edge != commit_edge + fall_offset) begin
      fail($sformatf("%s: CTRL.commit fell at edge %0d, expected %0d", name, commit_fall_edge,
                     commit_edge + fall_offset));
    end
    if (core_enable !== 1'b0) begin
      fail($sformatf("%s: core_enable still high at the write", name));
    end
    watch_enable(1'b1, enable_edge, outcome);
    if (enable_edge == 0) begin
      fail($sformatf("%s: core_enable did not rise within %0d core_clk edges", name, ENABLE_LIMIT));
    end else if (outcome == "no offer" || outcome == "offer only at the same edge") begin
      fail($sformatf("%s: core_enable high at core edge %0d with %s", name, enable_edge, outcome));
    end
    wait_commit_taken(name);
    if (takes - takes_before != 2) begin
      fail($sformatf("%s: %0d takes, expected 2", name, takes - takes_before));
    end
    $display("%s: core_enable first high at core edge %0d, %s: %s", name, enable_edge, outcome,
             failures == failures_before ? "pass" : "FAIL");
  endtask

  // Power-on. A core reset with no commit since an APB reset, then CTRL = 0x3 completing at
  // apb_clk edge step, counted from 0 at the first edge after the core reset's release.
  task automatic power_on_case(input int phase_ps, input int seed, input int step);
    string     name;
    int        failures_before;
    int        takes_before;
    int        release_edge;
    int        enable_edge;
    string     outcome;
    base_set_t set;
    name = $sformatf("power-on phase %0d ps, write at edge %0d", phase_ps, step);
    failures_before = failures;

    // APB reset alone
    apb_rst_n <= 1'b0;
    apb_ticks(3);
    apb_rst_n <= 1'b1;
    apb_ticks(2);

    set = make_set(seed, 2'd0);
    write_bases(set);
    expected_set = set;
    takes_before = takes;

    // Core reset, held long enough for the APB side to see it
    @(posedge core_clk);
    rst_n <= 1'b0;
    apb_ticks(5);

    // Release at core edge step + 1 after the next apb_clk edge
    release_edge = apb_edge + 2;
    fork
      begin
        @(posedge apb_clk);
        repeat (step + 1) @(posedge core_clk);
        rst_n <= 1'b1;
      end
    join_none

    apb_ticks(step);
    apb_write(ADDR_CTRL, 32'h3);
    if (apb_edge != release_edge + step) begin
      fail($sformatf("%s: the write completed at edge %0d, not %0d", name, apb_edge, release_edge + step));
    end
    if (core_enable !== 1'b0) begin
      fail($sformatf("%s: core_enable high at the write", name));
    end
    watch_enable(1'b1, enable_edge, outcome);
    if (enable_edge == 0) begin
      fail($sformatf("%s: core_enable did not rise within %0d core_clk edges", name, ENABLE_LIMIT));
    end else if (outcome == "no offer" || outcome == "offer only at the same edge") begin
      fail($sformatf("%s: core_enable high at core edge %0d with %s", name, enable_edge, outcome));
    end
    wait_commit_taken(name);
    if (takes - takes_before != 1) begin
      fail($sformatf("%s: %0d takes, expected 1", name, takes - takes_before));
    end
    $display("%s: core_enable first high at core edge %0d, %s: %s", name, enable_edge, outcome,
             failures == failures_before ? "pass" : "FAIL");
  endtask

  // Sequence
  initial begin
    int fall_offset;
    int seed;

    seed = 1;
    apb_tick();
    for (int phase = 0; phase < PHASES; phase++) begin
      set_phase(PHASE_PS[phase]);
      reset_both($sformatf("reset    phase %0d ps", PHASE_PS[phase]));
      enable_case(PHASE_PS[phase]);

      measure_fall(PHASE_PS[phase], seed, fall_offset);
      seed++;
      if (fall_offset > 0) begin
        for (int step = 1; step <= WINDOW_STEPS; step++) begin
          window_case(PHASE_PS[phase], seed, fall_offset, step);
          seed++;
        end
      end

      for (int step = 0; step < POWER_ON_EDGES; step++) begin
        power_on_case(PHASE_PS[phase], seed, step);
        seed++;
      end
    end

    $display("%0d failures", failures);
    if (failures == 0) begin
      $display("COMMIT WINDOW PASS");
    end else begin
      $display("COMMIT WINDOW FAIL");
    end
    $finish;
  end

endmodule
