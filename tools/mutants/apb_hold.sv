// Miter trigger under the APB3 hold rule

module apb_hold (
  input  logic        apb_clk,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic        trigger
);

  logic mismatch;
  logic pready;

  miter u_miter (
    .in_apb_clk      (apb_clk),
    .in_apb_paddr    (apb_paddr),
    .in_apb_psel     (apb_psel),
    .in_apb_penable  (apb_penable),
    .in_apb_pwrite   (apb_pwrite),
    .in_apb_pwdata   (apb_pwdata),
    .gold_apb_pready (pready),
    .trigger         (mismatch)
  );

  // Held from the setup phase until pready ends the access
  logic [45:0] request;
  logic [45:0] held;
  logic        waiting;
  logic        broken;

  assign request = {apb_psel, apb_paddr, apb_pwrite, apb_pwdata};

  always_ff @(posedge apb_clk) begin
    waiting <= apb_psel & ~(apb_penable & pready);
    held <= request;
    if (waiting & (request != held)) begin
      broken <= 1'b1;
    end
  end

  // A difference counts only on a trace that has kept the rule so far
  assign trigger = mismatch & ~broken;

endmodule
