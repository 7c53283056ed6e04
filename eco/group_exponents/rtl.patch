diff --git a/rtl/top/lcs_matrix_store.sv b/rtl/top/lcs_matrix_store.sv
index 8787f48..cc19b45 100644
--- a/rtl/top/lcs_matrix_store.sv
+++ b/rtl/top/lcs_matrix_store.sv
@@ -12,6 +12,7 @@ module lcs_matrix_store (
 
   input  logic         store_start,
   input  logic [4:0]   store_exponent,
+  input  logic [4:0]   store_group_exponent [4],
   input  logic [3:0]   store_mask,
   input  logic [15:0]  store_frame,
   output logic         store_busy,
@@ -40,6 +41,7 @@ module lcs_matrix_store (
   logic         storing;
   logic [3:0]   matrix_mask;
   logic [4:0]   matrix_exponent;
+  logic [4:0]   matrix_group_exponent [4];
   logic [15:0]  matrix_frame;
   logic [3:0]   part_done;
   logic [2:0]   pack_slot [4];
@@ -116,6 +118,14 @@ module lcs_matrix_store (
     end
   end
 
+  // The sequencer holds the group exponents until the next period closes,
+  // long after the store starts
+  always_ff @(posedge clk) begin
+    if (store_start) begin
+      matrix_group_exponent <= store_group_exponent;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (store_start) begin
       part_done <= 4'd0;
@@ -250,7 +260,9 @@ module lcs_matrix_store (
     if (!rst_n) begin
       mat_data <= 64'd0;
     end else if (advance && (store_complete || word_valid)) begin
-      mat_data <= store_complete ? {32'd0, matrix_frame, 4'd0, matrix_mask, 3'd0, matrix_exponent} : beat_value;
+      mat_data <= store_complete ? {3'd0, matrix_group_exponent[3], 3'd0, matrix_group_exponent[2],
+                                    3'd0, matrix_group_exponent[1], 3'd0, matrix_group_exponent[0],
+                                    matrix_frame, 4'd0, matrix_mask, 3'd0, matrix_exponent} : beat_value;
     end
   end
 
diff --git a/rtl/top/lcs_seq.sv b/rtl/top/lcs_seq.sv
index e8a592e..1571ba4 100644
--- a/rtl/top/lcs_seq.sv
+++ b/rtl/top/lcs_seq.sv
@@ -25,6 +25,7 @@ module lcs_seq (
 
   output logic        store_start,
   output logic [4:0]  store_exponent,
+  output logic [4:0]  store_group_exponent [4],
   output logic [3:0]  store_mask,
   output logic [15:0] store_frame,
   input  logic        store_busy,
@@ -83,6 +84,7 @@ module lcs_seq (
   logic [3:0]  peak_got;
   logic [3:0]  dump_got;
   logic [4:0]  exponent;
+  logic [4:0]  group_exponent [4];
   logic        decide;
   logic        keep;
 
@@ -287,6 +289,19 @@ module lcs_seq (
     end
   end
 
+  // Keep each enabled group's own exponent; a group outside the mask stays 0
+  for (genvar p = 0; p < 4; p++) begin : g_group
+    always_ff @(posedge clk) begin
+      if (period_closes) begin
+        group_exponent[p] <= 5'd0;
+      end else if (pend_state == PEND_PEAKS && peak_valid_q[p] && pend_mask[p]) begin
+        group_exponent[p] <= peak_exp_q[p];
+      end
+    end
+
+    assign store_group_exponent[p] = group_exponent[p];
+  end
+
   always_ff @(posedge clk) begin
     if (decide) begin
       dump_got <= 4'd0;
diff --git a/rtl/top/lcs_top.sv b/rtl/top/lcs_top.sv
index aad8aef..1f8fcbc 100644
--- a/rtl/top/lcs_top.sv
+++ b/rtl/top/lcs_top.sv
@@ -168,6 +168,7 @@ module lcs_top (
   // Matrix store and core memory test
   logic         store_start;
   logic [4:0]   store_exponent;
+  logic [4:0]   store_group_exponent [4];
   logic [3:0]   store_mask;
   logic [15:0]  store_frame;
   logic         store_busy;
@@ -584,6 +585,7 @@ module lcs_top (
     .gate_enable     (gate_enable),
     .store_start     (store_start),
     .store_exponent  (store_exponent),
+    .store_group_exponent (store_group_exponent),
     .store_mask      (store_mask),
     .store_frame     (store_frame),
     .store_busy      (store_busy),
@@ -615,6 +617,7 @@ module lcs_top (
     .dump_end       (dump_end),
     .store_start    (store_start),
     .store_exponent (store_exponent),
+    .store_group_exponent (store_group_exponent),
     .store_mask     (store_mask),
     .store_frame    (store_frame),
     .store_busy     (store_busy),
