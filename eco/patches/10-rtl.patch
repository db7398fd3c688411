--- a/rtl/mxc_in_stage.sv
+++ b/rtl/mxc_in_stage.sv
@@ -26,7 +26,8 @@
   output logic [4:0]   copy_slot,
   output logic         copy_rule,
 
-  output logic         row_framing_error
+  output logic         row_framing_error,
+  output logic         tile_abandoned
 );
 
   localparam int GROUPS = 4;
@@ -181,6 +182,16 @@
     end
   end
 
+  // with row_framing_error set, running is 1 for a vu_first row taken inside a tile and 0 for a row discarded
+  // between tiles
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tile_abandoned <= 1'b0;
+    end else begin
+      tile_abandoned <= row_framing_error && running;
+    end
+  end
+
   // two-entry skid buffer, head first
   assign head_load = pop || (!head_valid && push);
   assign skid_load = (skid_valid && pop) || (!skid_valid && head_valid && !pop && push);
--- a/rtl/mxc_apb_regs.sv
+++ b/rtl/mxc_apb_regs.sv
@@ -16,6 +16,7 @@
 
   input  logic        row_framing_error,
   input  logic        fill_framing_error,
+  input  logic        tile_abandoned,
   input  logic        tile_start,
   input  logic        tile_done,
   input  logic [4:0]  tile_slot,
@@ -28,7 +29,7 @@
   output logic        scale_rule
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4D58_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4D58_4303;
 
   localparam logic [2:0] INDEX_SLOT_VALID = 3'd0;
   localparam logic [2:0] INDEX_ERROR = 3'd1;
@@ -67,13 +68,13 @@
   logic        write;
   logic [31:0] core_rdata;
   logic [31:0] slot_valid;
-  logic [1:0]  error;
+  logic [2:0]  error;
   logic [31:0] tile_count;
   logic [31:0] fill_count;
   logic [31:0] spill_count;
   logic [31:0] slot_set;
   logic [31:0] slot_clear;
-  logic [1:0]  error_clear;
+  logic [2:0]  error_clear;
 
   logic        row_framing_seen;
   logic        fill_framing_seen;
@@ -224,7 +225,7 @@
     if (fire) begin
       case (hold_index)
         INDEX_SLOT_VALID: core_rdata <= slot_valid;
-        INDEX_ERROR: core_rdata <= {30'd0, error};
+        INDEX_ERROR: core_rdata <= {29'd0, error};
         INDEX_TILE_COUNT: core_rdata <= tile_count;
         INDEX_FILL_COUNT: core_rdata <= fill_count;
         INDEX_CONFIG: core_rdata <= {31'd0, scale_rule};
@@ -283,19 +284,19 @@
     end
   end
 
-  assign error_clear = (write && (hold_index == INDEX_ERROR)) ? hold_wdata[1:0] : 2'b00;
+  assign error_clear = (write && (hold_index == INDEX_ERROR)) ? hold_wdata[2:0] : 3'b000;
 
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       slot_valid <= 32'd0;
-      error <= 2'b00;
+      error <= 3'b000;
       tile_count <= 32'd0;
       fill_count <= 32'd0;
       spill_count <= 32'd0;
       scale_rule <= 1'b0;
     end else begin
       slot_valid <= (slot_valid & ~slot_clear) | slot_set;
-      error <= (error & ~error_clear) | {fill_framing_seen, row_framing_seen};
+      error <= (error & ~error_clear) | {tile_abandoned, fill_framing_seen, row_framing_seen};
       tile_count <= tile_count + {31'd0, tile_done_seen};
       fill_count <= fill_count + {31'd0, fill_done_seen};
       spill_count <= spill_count + {31'd0, spill_done_seen};
--- a/rtl/mxc.sv
+++ b/rtl/mxc.sv
@@ -68,6 +68,7 @@
   logic                row_last;
   logic                row_rule;
   logic                row_framing_error;
+  logic                tile_abandoned;
   logic                scale_rule;
 
   logic                copy_valid;
@@ -178,7 +179,8 @@
     .copy_last         (copy_last),
     .copy_slot         (copy_slot),
     .copy_rule         (copy_rule),
-    .row_framing_error (row_framing_error)
+    .row_framing_error (row_framing_error),
+    .tile_abandoned    (tile_abandoned)
   );
 
   mxc_row_quant u_row_quant (
@@ -426,6 +428,7 @@
     .apb_pslverr        (apb_pslverr),
     .row_framing_error  (row_framing_error),
     .fill_framing_error (fill_framing_error),
+    .tile_abandoned     (tile_abandoned),
     .tile_start         (tile_start),
     .tile_done          (tile_done),
     .tile_slot          (tile_slot),
