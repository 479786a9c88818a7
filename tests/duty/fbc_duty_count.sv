// Cycles in which one enable is true, printed when the run ends

module fbc_duty_count #(
  parameter string DOMAIN = "core",
  parameter string GROUP = "",
  parameter int    INDEX = -1,
  parameter int    REGISTERS = 0
) (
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
    string name;
    name = (INDEX < 0) ? GROUP : $sformatf("%s[%0d]", GROUP, INDEX);
    $display("DUTY %-5s %-32s %5d %9d %9d %7.2f", DOMAIN, name, REGISTERS, enabled, cycles,
             (cycles == 0) ? 0.0 : 100.0 * real'(enabled) / real'(cycles));
  end

endmodule
