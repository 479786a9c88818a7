// Enable duty of every clock gate, bound into the gate wrapper

module fbc_duty_gate (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enabled = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1) begin
      enabled <= enabled + 1;
    end
  end

  final begin
    $display("GATE %-52s %9d %9d %7.2f", $sformatf("%m"), enabled, cycles,
             (cycles == 0) ? 0.0 : 100.0 * real'(enabled) / real'(cycles));
  end

endmodule

bind fbc_clock_gate fbc_duty_gate u_duty (
  .clk    (clk),
  .enable (enable)
);
