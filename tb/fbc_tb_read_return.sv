// Display controller read returns and their two-cycle check
module fbc_tb_read_return
  import fbc_tb_pkg::*;
(
  input  logic         clk,
  output logic [255:0] in_data = '0,
  output logic [22:0]  in_tag = '0,
  output logic         in_valid = 1'b0,
  input  logic [255:0] out_data,
  input  logic [22:0]  out_tag,
  input  logic         out_valid
);

  timeunit 1ns;
  timeprecision 1ps;

  int          valid_percent = 0;
  int          unknown_cycles = 0;
  int          returns_in = 0;
  int          returns_out = 0;
  logic [31:0] random_state = seed_state(0, 3);

  // What the pipe took at the last two edges, and whether it was known
  logic [279:0] taken [0:1] = '{default: '0};
  bit           taken_known [0:1] = '{default: 0};

  task automatic fail(input string message);
    $display("%0t: read return: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
    forever #1;
  endtask

  always @(posedge clk) begin
    // Output now must be the input taken two edges ago
    if (taken_known[1]) begin
      if (out_valid !== taken[1][279])
        fail($sformatf("rr_out_valid %b, expected %b from two cycles before", out_valid, taken[1][279]));
      if (out_valid && {out_tag, out_data} !== taken[1][278:0])
        fail($sformatf("return tag %h data %h, expected tag %h data %h", out_tag, out_data,
                       taken[1][278:256], taken[1][255:0]));
      if (out_valid) returns_out++;
    end

    taken[1] = taken[0];
    taken_known[1] = taken_known[0];
    taken[0] = {in_valid, in_tag, in_data};
    taken_known[0] = !$isunknown(in_valid);
    if (in_valid === 1'b1) returns_in++;

    // Next return, with valid left unknown for the first cycles when asked
    random_state = next_random(random_state);
    in_valid <= unknown_cycles > 0 ? 1'bx : (random_state % 100) < valid_percent;
    if (unknown_cycles > 0) unknown_cycles--;
    in_tag <= random_state[31:9];
    for (int word = 0; word < 8; word++) begin
      random_state = next_random(random_state);
      in_data[32 * word +: 32] <= random_state;
    end
  end

endmodule
