// Behavioural models of the kit's sequential cells and clock gates in our gate netlists, in
// each threshold flavour that synthesis or repair may choose

module SDFHx1_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_L (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFASRHQNx1_ASAP7_75t_L (output logic QN, input logic D, RESETN, SETN, CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

module DFFHQNx1_ASAP7_75t_L (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_L (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_L (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2p67DC_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx3_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx4_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx4DC_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx5_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx5p33DC_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx6p67DC_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx8DC_ASAP7_75t_L (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx4DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx5_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx8DC_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module SDFHx1_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_SL (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFASRHQNx1_ASAP7_75t_SL (output logic QN, input logic D, RESETN, SETN, CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

module DFFHQNx1_ASAP7_75t_SL (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_SL (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_SL (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx2p67DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx3_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx4_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx4DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx5_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx5p33DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx6p67DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule

module ICGx8DC_ASAP7_75t_SL (output logic GCLK, input logic ENA, SE, CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
