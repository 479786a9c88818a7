// Activity counters on every clock gate of the RTL

bind fbc_clock_gate fbc_gate_activity u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable),
  .gated_clk   (gated_clk)
);
