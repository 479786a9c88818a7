// Delta encoder.
// Each pixel is predicted from its left neighbour, or from the pixel above in the block's first
// column, and the widest signed residual of every channel is tracked over the block. C1 forms the
// residuals of the sub-block and ORs their magnitudes, C2 folds them into the block and, after
// sub-block 15, gives the four channel widths in the cycle that the block's last class reaches C3.

module fbc_delta_encoder
  import fbc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         c0_valid,
  input  logic [127:0] c0_data,
  input  logic [3:0]   c0_subblock,

  output logic [15:0]  delta_widths
);

  logic [127:0] residuals;
  logic [6:0]   subblock_magnitude [4];
  logic [3:0]   subblock_nonzero;

  logic         c1_valid;
  logic         c1_last;
  logic [6:0]   c1_magnitude [4];
  logic [3:0]   c1_nonzero;

  logic [6:0]   block_magnitude [4];
  logic [3:0]   block_nonzero;
  logic [6:0]   final_magnitude [4];
  logic [3:0]   final_nonzero;

  // C1: residuals and their magnitudes
  fbc_delta_predictor u_predictor (
    .clk       (clk),
    .scan_en   (scan_en),
    .valid     (c0_valid),
    .subblock  (c0_subblock),
    .data      (c0_data),
    .residuals (residuals)
  );

  // A residual r fits in w bits exactly when r, or its complement if negative, is below 2^(w-1),
  // so ORing those magnitudes gives the width from its highest set bit. The block's first pixel
  // is sent verbatim and is left out.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      subblock_magnitude[c] = '0;
      subblock_nonzero[c] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        logic [7:0] residual;
        residual = residuals[32*k+8*c +: 8];
        if (k != 0 || c0_subblock != 4'd0) begin
          subblock_magnitude[c] = subblock_magnitude[c] | (residual[6:0] ^ {7{residual[7]}});
          subblock_nonzero[c] = subblock_nonzero[c] | (residual != 8'd0);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_last <= (c0_subblock == 4'd15);
    c1_magnitude <= subblock_magnitude;
    c1_nonzero <= subblock_nonzero;
  end

  // C2: block accumulation
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      final_magnitude[c] = block_magnitude[c] | c1_magnitude[c];
    end
    final_nonzero = block_nonzero | c1_nonzero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        block_magnitude[c] <= '0;
      end
      block_nonzero <= '0;
    end else if (c1_valid) begin
      for (int c = 0; c < 4; c++) begin
        block_magnitude[c] <= c1_last ? 7'd0 : final_magnitude[c];
      end
      block_nonzero <= c1_last ? 4'd0 : final_nonzero;
    end
  end

  // Widths at block end, held until the next block ends
  logic widths_clk;

  fbc_clock_gate u_widths_gate (
    .clk         (clk),
    .enable      (c1_valid && c1_last),
    .test_enable (scan_en),
    .gated_clk   (widths_clk)
  );

  always_ff @(posedge widths_clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [3:0] width;
      width = 4'd0;
      for (int b = 0; b < 7; b++) begin
        if (final_magnitude[c][b]) begin
          width = 4'(b + 2);
        end
      end
      if (final_nonzero[c] && width == 4'd0) begin
        width = 4'd1;
      end
      delta_widths[4*c +: 4] <= width;
    end
  end

endmodule
