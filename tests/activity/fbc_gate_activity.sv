// Cycle, enable and gated edge counts of one clock gate, printed when the run ends

module fbc_gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint unsigned cycles;
  longint unsigned enable_cycles;
  longint unsigned gated_edges;

  initial begin
    cycles = 0;
    enable_cycles = 0;
    gated_edges = 0;
  end

  // The enable is sampled as the edge finds it, before any register clocked by that edge
  // updates, which is the value that the gate's latch holds through the high phase.
  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable || test_enable) begin
      enable_cycles <= enable_cycles + 1;
    end
  end

  always @(posedge gated_clk) begin
    gated_edges <= gated_edges + 1;
  end

  final begin
    $display("GATE %m %0d %0d %0d", cycles, enable_cycles, gated_edges);
  end

endmodule
