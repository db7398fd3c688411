diff --git a/rtl/mxc.sv b/rtl/mxc.sv
index d035852..880cf31 100644
--- a/rtl/mxc.sv
+++ b/rtl/mxc.sv
@@ -66,7 +66,9 @@ module mxc #(
   logic                row_advance;
   logic [511:0]        row_data;
   logic                row_last;
+  logic                row_rule;
   logic                row_framing_error;
+  logic                scale_rule;
 
   logic                copy_valid;
   logic [511:0]        copy_data;
@@ -74,6 +76,7 @@ module mxc #(
   logic                copy_first;
   logic                copy_last;
   logic [4:0]          copy_slot;
+  logic                copy_rule;
 
   logic [255:0]        column_scales;
 
@@ -161,17 +164,20 @@ module mxc #(
     .vu_data           (vu_data),
     .vu_first          (vu_first),
     .vu_slot           (vu_slot),
+    .scale_rule        (scale_rule),
     .forward_ready     (forward_ready),
     .buffer_ready      (buffer_ready),
     .row_advance       (row_advance),
     .row_data          (row_data),
     .row_last          (row_last),
+    .row_rule          (row_rule),
     .copy_valid        (copy_valid),
     .copy_data         (copy_data),
     .copy_index        (copy_index),
     .copy_first        (copy_first),
     .copy_last         (copy_last),
     .copy_slot         (copy_slot),
+    .copy_rule         (copy_rule),
     .row_framing_error (row_framing_error)
   );
 
@@ -184,6 +190,7 @@ module mxc #(
     .row_ready   (forward_ready),
     .row_data    (row_data),
     .row_last    (row_last),
+    .row_rule    (row_rule),
     .fwd_valid   (fwd_valid),
     .fwd_ready   (fwd_ready),
     .fwd_codes   (fwd_codes),
@@ -198,6 +205,7 @@ module mxc #(
       .rst         (core_rst),
       .row_advance (copy_valid),
       .row_first   (copy_first),
+      .row_rule    (copy_rule),
       .magnitude   (copy_data[16*c +: 15]),
       .scale       (column_scales[8*c +: 8])
     );
@@ -425,7 +433,8 @@ module mxc #(
     .fill_start_slot    (fill_start_slot),
     .fill_done          (fill_done),
     .fill_done_slot     (fill_done_slot),
-    .spill_done         (spill_done)
+    .spill_done         (spill_done),
+    .scale_rule         (scale_rule)
   );
 
   // scan chains are stitched in the layout
diff --git a/rtl/mxc_apb_regs.sv b/rtl/mxc_apb_regs.sv
index 0fd4f88..0f0d6e8 100644
--- a/rtl/mxc_apb_regs.sv
+++ b/rtl/mxc_apb_regs.sv
@@ -23,15 +23,18 @@ module mxc_apb_regs (
   input  logic [4:0]  fill_start_slot,
   input  logic        fill_done,
   input  logic [4:0]  fill_done_slot,
-  input  logic        spill_done
+  input  logic        spill_done,
+
+  output logic        scale_rule
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D58_4301;
+  localparam logic [31:0] ID_VALUE = 32'h4D58_4302;
 
   localparam logic [2:0] INDEX_SLOT_VALID = 3'd0;
   localparam logic [2:0] INDEX_ERROR = 3'd1;
   localparam logic [2:0] INDEX_TILE_COUNT = 3'd2;
   localparam logic [2:0] INDEX_FILL_COUNT = 3'd3;
+  localparam logic [2:0] INDEX_CONFIG = 3'd5;
 
   logic        psel_pin;
   logic        penable_pin;
@@ -109,7 +112,7 @@ module mxc_apb_regs (
   assign is_id = (word_pin == 10'h000);
   assign is_status = (word_pin == 10'h001);
   assign core_offset = word_pin - 10'h004;
-  assign is_core = (core_offset < 10'd5);
+  assign is_core = (core_offset < 10'd6);
 
   // access control
   // an access is served once, from its first registered cycle with apb_psel, whether that is the setup phase
@@ -224,6 +227,7 @@ module mxc_apb_regs (
         INDEX_ERROR: core_rdata <= {30'd0, error};
         INDEX_TILE_COUNT: core_rdata <= tile_count;
         INDEX_FILL_COUNT: core_rdata <= fill_count;
+        INDEX_CONFIG: core_rdata <= {31'd0, scale_rule};
         default: core_rdata <= spill_count;
       endcase
     end
@@ -288,12 +292,16 @@ module mxc_apb_regs (
       tile_count <= 32'd0;
       fill_count <= 32'd0;
       spill_count <= 32'd0;
+      scale_rule <= 1'b0;
     end else begin
       slot_valid <= (slot_valid & ~slot_clear) | slot_set;
       error <= (error & ~error_clear) | {fill_framing_seen, row_framing_seen};
       tile_count <= tile_count + {31'd0, tile_done_seen};
       fill_count <= fill_count + {31'd0, fill_done_seen};
       spill_count <= spill_count + {31'd0, spill_done_seen};
+      if (write && (hold_index == INDEX_CONFIG)) begin
+        scale_rule <= hold_wdata[0];
+      end
     end
   end
 
diff --git a/rtl/mxc_col_tracker.sv b/rtl/mxc_col_tracker.sv
index 5dd80f1..58b103c 100644
--- a/rtl/mxc_col_tracker.sv
+++ b/rtl/mxc_col_tracker.sv
@@ -3,6 +3,7 @@ module mxc_col_tracker (
   input  logic        rst,
   input  logic        row_advance,
   input  logic        row_first,
+  input  logic        row_rule,
   input  logic [14:0] magnitude,
   output logic [7:0]  scale
 );
@@ -10,7 +11,9 @@ module mxc_col_tracker (
   logic        row_valid;
   logic        first_row;
   logic [14:0] incoming;
+  logic        incoming_rule;
   logic [14:0] amax;
+  logic        rule;
 
   // local copies of the row decode, so that no net of the loop below crosses the strip
   always_ff @(posedge clk) begin
@@ -25,6 +28,7 @@ module mxc_col_tracker (
 
   always_ff @(posedge clk) begin
     incoming <= magnitude;
+    incoming_rule <= row_rule;
   end
 
   // running maximum, a one-cycle loop
@@ -34,9 +38,17 @@ module mxc_col_tracker (
     end
   end
 
+  // rule of the tile that amax belongs to
+  always_ff @(posedge clk) begin
+    if (first_row) begin
+      rule <= incoming_rule;
+    end
+  end
+
   // final scale, read two cycles after row 31 has been taken
   mxc_scale_calc u_scale (
     .magnitude (amax),
+    .rule      (rule),
     .scale     (scale)
   );
 
diff --git a/rtl/mxc_in_stage.sv b/rtl/mxc_in_stage.sv
index 696ec6f..7a825ce 100644
--- a/rtl/mxc_in_stage.sv
+++ b/rtl/mxc_in_stage.sv
@@ -9,12 +9,14 @@ module mxc_in_stage (
   input  logic [511:0] vu_data,
   input  logic         vu_first,
   input  logic [4:0]   vu_slot,
+  input  logic         scale_rule,
 
   input  logic         forward_ready,
   input  logic         buffer_ready,
   output logic         row_advance,
   output logic [511:0] row_data,
   output logic         row_last,
+  output logic         row_rule,
 
   output logic         copy_valid,
   output logic [511:0] copy_data,
@@ -22,6 +24,7 @@ module mxc_in_stage (
   output logic         copy_first,
   output logic         copy_last,
   output logic [4:0]   copy_slot,
+  output logic         copy_rule,
 
   output logic         row_framing_error
 );
@@ -37,6 +40,7 @@ module mxc_in_stage (
   logic [511:0] pin_data;
   logic         pin_first;
   logic [4:0]   pin_slot;
+  logic         pin_rule;
   logic         pin_taken;
   logic         pin_fresh;
   logic         pin_pending;
@@ -46,6 +50,8 @@ module mxc_in_stage (
   logic [4:0]   row_count;
   logic [4:0]   tile_slot;
   logic [4:0]   pin_tile_slot;
+  logic         tile_rule;
+  logic         pin_tile_rule;
   logic [4:0]   pin_index;
   logic         discard;
   logic         framing_error;
@@ -55,11 +61,13 @@ module mxc_in_stage (
   logic         head_valid;
   logic [511:0] head_data;
   logic [4:0]   head_index;
+  logic         head_rule;
   logic         head_load;
   logic         head_valid_next;
 
   logic         skid_valid;
   logic [4:0]   skid_index;
+  logic         skid_rule;
   logic         skid_load;
   logic         skid_valid_next;
 
@@ -90,6 +98,7 @@ module mxc_in_stage (
     pin_valid <= vu_valid;
     pin_first <= vu_first;
     pin_slot <= vu_slot;
+    pin_rule <= scale_rule;
   end
 
   // pin row moved on while the pin registers hold
@@ -153,14 +162,16 @@ module mxc_in_stage (
     end
   end
 
-  // slot is read with vu_first only
+  // slot is read with vu_first only, and the scale rule is taken with row 0
   always_ff @(posedge clk) begin
     if (pin_move && pin_first) begin
       tile_slot <= pin_slot;
+      tile_rule <= pin_rule;
     end
   end
 
   assign pin_tile_slot = pin_first ? pin_slot : tile_slot;
+  assign pin_tile_rule = pin_first ? pin_rule : tile_rule;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -219,6 +230,7 @@ module mxc_in_stage (
 
   always_ff @(posedge head_clk[GROUPS]) begin
     head_index <= skid_valid ? skid_index : pin_index;
+    head_rule <= skid_valid ? skid_rule : pin_tile_rule;
   end
 
   always_ff @(posedge skid_clk[GROUPS]) begin
@@ -231,6 +243,7 @@ module mxc_in_stage (
 
   always_ff @(posedge skid_clk[GROUPS]) begin
     skid_index <= pin_index;
+    skid_rule <= pin_tile_rule;
   end
 
   // registered ready
@@ -246,6 +259,7 @@ module mxc_in_stage (
   assign row_advance = pop;
   assign row_data = head_data;
   assign row_last = (head_index == 5'd31);
+  assign row_rule = head_rule;
 
   // backward copy
   // The tile buffer and the column trackers take a row in the cycle after it is taken, straight from the pin
@@ -257,5 +271,6 @@ module mxc_in_stage (
   assign copy_first = pin_first;
   assign copy_last = (pin_index == 5'd31);
   assign copy_slot = pin_tile_slot;
+  assign copy_rule = pin_tile_rule;
 
 endmodule
diff --git a/rtl/mxc_row_quant.sv b/rtl/mxc_row_quant.sv
index 91e17b9..e8e46a0 100644
--- a/rtl/mxc_row_quant.sv
+++ b/rtl/mxc_row_quant.sv
@@ -8,6 +8,7 @@ module mxc_row_quant (
   output logic         row_ready,
   input  logic [511:0] row_data,
   input  logic         row_last,
+  input  logic         row_rule,
 
   output logic         fwd_valid,
   input  logic         fwd_ready,
@@ -34,6 +35,7 @@ module mxc_row_quant (
   logic         stage1_valid;
   logic [511:0] stage1_data;
   logic         stage1_last;
+  logic         stage1_rule;
   logic [14:0]  stage1_max [8];
 
   logic [14:0]  half_max [2];
@@ -41,6 +43,7 @@ module mxc_row_quant (
   logic         stage2_valid;
   logic [511:0] stage2_data;
   logic         stage2_last;
+  logic         stage2_rule;
   logic [14:0]  stage2_max;
 
   logic [7:0]   row_scale;
@@ -152,6 +155,7 @@ module mxc_row_quant (
 
   always_ff @(posedge stage1_clk[GROUPS]) begin
     stage1_last <= row_last;
+    stage1_rule <= row_rule;
     stage1_max <= quarter_max;
   end
 
@@ -182,12 +186,14 @@ module mxc_row_quant (
 
   always_ff @(posedge stage2_clk[GROUPS]) begin
     stage2_last <= stage1_last;
+    stage2_rule <= stage1_rule;
     stage2_max <= row_max;
   end
 
   // stage 3: scale
   mxc_scale_calc u_scale (
     .magnitude (stage2_max),
+    .rule      (stage2_rule),
     .scale     (row_scale)
   );
 
diff --git a/rtl/mxc_scale_calc.sv b/rtl/mxc_scale_calc.sv
index d5dfa74..18471bc 100644
--- a/rtl/mxc_scale_calc.sv
+++ b/rtl/mxc_scale_calc.sv
@@ -1,5 +1,6 @@
 module mxc_scale_calc (
   input  logic [14:0] magnitude,
+  input  logic        rule,
   output logic [7:0]  scale
 );
 
@@ -9,11 +10,12 @@ module mxc_scale_calc (
   assign exponent = magnitude[14:7];
   assign mantissa = magnitude[6:0];
 
-  // smallest scale with magnitude <= 6 * 2^(scale - 127), clamped at 0
+  // rule 0 takes the smallest scale with magnitude <= 6 * 2^(scale - 127) and rule 1 the exponent less 2, both
+  // clamped at 0
   always_comb begin
     if (exponent == 8'hFF) begin
       scale = 8'hFF;
-    end else if (mantissa > 7'h40) begin
+    end else if (!rule && (mantissa > 7'h40)) begin
       scale = (exponent < 8'd1) ? 8'd0 : exponent - 8'd1;
     end else begin
       scale = (exponent < 8'd2) ? 8'd0 : exponent - 8'd2;
