// Per-channel residuals of one sub-block against its left or upper neighbours

module fbc_delta_predictor (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         valid,
  input  logic [3:0]   subblock,
  input  logic [127:0] data,

  output logic [127:0] residuals
);

  logic [31:0] pixel [4];
  logic [31:0] prediction [4];
  logic [31:0] left_top;
  logic [31:0] left_bottom;
  logic [31:0] above;
  logic        first_column;
  logic        first_subblock;

  for (genvar k = 0; k < 4; k++) begin : g_pixel
    assign pixel[k] = data[32*k +: 32];
  end

  assign first_column = (subblock[1:0] == 2'd0);
  assign first_subblock = (subblock == 4'd0);

  // Neighbours kept from earlier sub-blocks of the block
  always_ff @(posedge clk) begin
    if (valid) begin
      left_top <= pixel[1];
      left_bottom <= pixel[3];
    end
  end

  logic above_clk;

  fbc_clock_gate u_above_gate (
    .clk         (clk),
    .enable      (valid && first_column),
    .test_enable (scan_en),
    .gated_clk   (above_clk)
  );

  always_ff @(posedge above_clk) begin
    above <= pixel[2];
  end

  // The block's first pixel is predicted from zero, so its residual is the pixel itself.
  always_comb begin
    if (first_subblock) begin
      prediction[0] = '0;
    end else if (first_column) begin
      prediction[0] = above;
    end else begin
      prediction[0] = left_top;
    end

    prediction[1] = pixel[0];

    if (first_column) begin
      prediction[2] = pixel[0];
    end else begin
      prediction[2] = left_bottom;
    end

    prediction[3] = pixel[2];
  end

  // Channel differences modulo 256
  for (genvar k = 0; k < 4; k++) begin : g_residual
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign residuals[32*k+8*c +: 8] = pixel[k][8*c +: 8] - prediction[k][8*c +: 8];
    end
  end

endmodule
