--- a/rtl/fbc.sv
+++ b/rtl/fbc.sv
@@ -188,6 +188,7 @@
   logic [39:8]           committed_data_base;
   logic [39:3]           committed_meta_base;
   logic [39:8]           committed_palette_base;
+  logic [1:0]            committed_coding;
   logic                  axi_error;
   logic                  writer_idle;
   logic                  core_idle;
@@ -314,6 +315,10 @@
     .enc_hit          (enc_hit),
     .enc_class        (enc_class),
     .delta_widths     (delta_widths),
+    .frame_start      (frame_start),
+    .generation       (generation),
+    .commit_offer     (commit_offer),
+    .committed_coding (committed_coding),
     .descriptor_valid (descriptor_valid),
     .descriptor_meta  (descriptor_meta),
     .descriptor_take  (descriptor_take)
@@ -420,7 +425,8 @@
     .commit_offer           (commit_offer),
     .committed_data_base    (committed_data_base),
     .committed_meta_base    (committed_meta_base),
-    .committed_palette_base (committed_palette_base)
+    .committed_palette_base (committed_palette_base),
+    .committed_coding       (committed_coding)
   );
 
   // Read-return pass-through
--- a/rtl/fbc_apb_regs.sv
+++ b/rtl/fbc_apb_regs.sv
@@ -33,7 +33,8 @@
   output logic        commit_offer,
   output logic [39:8] committed_data_base,
   output logic [39:3] committed_meta_base,
-  output logic [39:8] committed_palette_base
+  output logic [39:8] committed_palette_base,
+  output logic [1:0]  committed_coding
 );
 
   // Register map
@@ -50,6 +51,7 @@
   localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h028;
   localparam logic [11:0] ADDR_FRAME_COUNT = 12'h02C;
   localparam logic [11:0] ADDR_PARAMS = 12'h030;
+  localparam logic [11:0] ADDR_CODING = 12'h034;
 
   // Core-side register selects
   localparam logic [2:0] SELECT_STATUS = 3'd0;
@@ -122,6 +124,7 @@
   logic [39:8] shadow_data_base;
   logic [39:3] shadow_meta_base;
   logic [39:8] shadow_palette_base;
+  logic [1:0]  shadow_coding;
   logic        commit_pending;
   logic        commit_made;
   logic        commit_request;
@@ -138,6 +141,7 @@
       shadow_data_base <= '0;
       shadow_meta_base <= '0;
       shadow_palette_base <= '0;
+      shadow_coding <= '0;
     end else if (register_write) begin
       case (apb_paddr)
         ADDR_CTRL: enable <= apb_pwdata[0];
@@ -147,6 +151,7 @@
         ADDR_META_BASE_HI: shadow_meta_base[39:32] <= apb_pwdata[7:0];
         ADDR_PALETTE_BASE_LO: shadow_palette_base[31:8] <= apb_pwdata[31:8];
         ADDR_PALETTE_BASE_HI: shadow_palette_base[39:32] <= apb_pwdata[7:0];
+        ADDR_CODING: shadow_coding <= apb_pwdata[1:0];
         default: ;
       endcase
     end
@@ -165,6 +170,7 @@
       committed_data_base <= shadow_data_base;
       committed_meta_base <= shadow_meta_base;
       committed_palette_base <= shadow_palette_base;
+      committed_coding <= shadow_coding;
     end
   end
 
@@ -276,6 +282,7 @@
       ADDR_BLOCK_COUNT: read_data = access_read_data;
       ADDR_FRAME_COUNT: read_data = access_read_data;
       ADDR_PARAMS: read_data = {24'd0, 8'(PALETTE_ENTRIES)};
+      ADDR_CODING: read_data = {30'd0, shadow_coding};
       default: read_data = '0;
     endcase
   end
--- a/rtl/fbc_mode_select.sv
+++ b/rtl/fbc_mode_select.sv
@@ -1,7 +1,8 @@
 // Coding choice and metadata word.
 // The palette index bits and the hit flags are summed over the block as its classes arrive in C3,
-// and with the last class the smallest coding is chosen against the delta widths, which are ready
-// in the same cycle. The metadata word with the block index goes into a four-entry queue that the
+// and with the last class the smallest allowed coding is chosen against the delta widths, which are
+// ready in the same cycle. Each generation keeps the coding restriction that its frame took with the
+// committed set, so a frame's tail is coded under its own value while the next frame runs. The metadata word with the block index goes into a four-entry queue that the
 // packer takes in block order.
 
 module fbc_mode_select
@@ -22,6 +23,11 @@
 
   input  logic [15:0] delta_widths,
 
+  input  logic        frame_start,
+  input  logic        generation,
+  input  logic        commit_offer,
+  input  logic [1:0]  committed_coding,
+
   output logic        descriptor_valid,
   output logic [63:0] descriptor_meta,
   input  logic        descriptor_take
@@ -43,6 +49,10 @@
   logic [5:0]  delta_width_sum;
   logic [11:0] delta_bits_rounded;
   logic [4:0]  delta_beats;
+  logic [1:0]  frame_coding [2];
+  logic [1:0]  block_coding;
+  logic        palette_allowed;
+  logic        delta_allowed;
   logic [1:0]  coding;
   logic [4:0]  beats;
   logic [31:0] coding_info;
@@ -61,6 +71,25 @@
     end
   end
 
+  // Coding restriction of each generation, taken at its frame start as the writer takes the bases
+  for (genvar g = 0; g < 2; g++) begin : g_frame_coding
+    logic [1:0] set_coding;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        set_coding <= 2'b00;
+      end else if (frame_start && generation == 1'(g)) begin
+        set_coding <= commit_offer ? committed_coding : frame_coding[1 - g];
+      end
+    end
+
+    assign frame_coding[g] = set_coding;
+  end
+
+  assign block_coding = frame_coding[block_generation];
+  assign palette_allowed = ~block_coding[0];
+  assign delta_allowed = ~block_coding[1];
+
   // Palette sums in C3
   always_comb begin
     case (enc_class)
@@ -100,13 +129,13 @@
   assign delta_bits_rounded = ({delta_width_sum, 6'd0} - 12'(delta_width_sum)) + 12'd159;
   assign delta_beats = delta_bits_rounded[11:7];
 
-  // Choice, palette first on a tie
+  // Choice among the allowed codings, palette first on a tie
   always_comb begin
-    if (final_hit && palette_beats <= delta_beats) begin
+    if (palette_allowed && final_hit && (palette_beats <= delta_beats || !delta_allowed)) begin
       coding = CODING_PALETTE;
       beats = palette_beats;
       coding_info = final_classes;
-    end else if (delta_beats < 5'd16) begin
+    end else if (delta_allowed && delta_beats < 5'd16) begin
       coding = CODING_DELTA;
       beats = delta_beats;
       coding_info = {16'd0, delta_widths};
