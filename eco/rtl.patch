diff --git a/rtl/hcm.sv b/rtl/hcm.sv
index 70908a4..1f1a524 100644
--- a/rtl/hcm.sv
+++ b/rtl/hcm.sv
@@ -109,6 +109,7 @@ module hcm #(
   logic [767:0] weight;
   logic [359:0] threshold;
   logic [2:0]   merge_shared;
+  logic         seed_keep;
   logic         cnt_drop_pattern;
   logic         cnt_drop_chi2;
   logic         cnt_drop_seed;
@@ -168,7 +169,8 @@ module hcm #(
     .coef_p             (coef_p),
     .weight             (weight),
     .threshold          (threshold),
-    .merge_shared       (merge_shared)
+    .merge_shared       (merge_shared),
+    .seed_keep          (seed_keep)
   );
 
   // chi-square filter
@@ -200,6 +202,7 @@ module hcm #(
     .coef_p           (coef_p),
     .weight           (weight),
     .threshold        (threshold),
+    .seed_keep        (seed_keep),
     .fit_valid        (fit_valid),
     .fit_parity       (fit_parity),
     .fit_cell         (fit_cell),
diff --git a/rtl/hcm_filter.sv b/rtl/hcm_filter.sv
index 261f4d0..46a72e7 100644
--- a/rtl/hcm_filter.sv
+++ b/rtl/hcm_filter.sv
@@ -23,6 +23,7 @@ module hcm_filter #(
   input  logic [767:0] coef_p,
   input  logic [767:0] weight,
   input  logic [359:0] threshold,
+  input  logic         seed_keep,
   output logic         fit_valid,
   output logic         fit_parity,
   output logic [9:0]   fit_cell,
@@ -472,6 +473,11 @@ module hcm_filter #(
     fit_ids <= slot_ids[LAST_SLOT];
   end
 
+  // With SEED_KEEP set a candidate that left its seed cell is kept like any other.
+  logic seed_drop;
+
+  assign seed_drop = seed_line[GRADE_CYCLE] & ~seed_keep;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fit_valid <= 1'b0;
@@ -479,10 +485,10 @@ module hcm_filter #(
       cnt_drop_chi2 <= 1'b0;
       cnt_drop_seed <= 1'b0;
     end else begin
-      fit_valid <= live[GRADE_CYCLE] & ~above[14] & ~seed_line[GRADE_CYCLE];
+      fit_valid <= live[GRADE_CYCLE] & ~above[14] & ~seed_drop;
       cnt_drop_pattern <= acc_valid & ~pattern_hit;
       cnt_drop_chi2 <= live[GRADE_CYCLE] & above[14];
-      cnt_drop_seed <= live[GRADE_CYCLE] & ~above[14] & seed_line[GRADE_CYCLE];
+      cnt_drop_seed <= live[GRADE_CYCLE] & ~above[14] & seed_drop;
     end
   end
 
diff --git a/rtl/hcm_regfile.sv b/rtl/hcm_regfile.sv
index d3b3304..638355c 100644
--- a/rtl/hcm_regfile.sv
+++ b/rtl/hcm_regfile.sv
@@ -36,12 +36,14 @@ module hcm_regfile
   output logic [767:0] coef_p,
   output logic [767:0] weight,
   output logic [359:0] threshold,
-  output logic [2:0]   merge_shared
+  output logic [2:0]   merge_shared,
+  output logic         seed_keep
 );
 
   localparam logic [31:0] ID_VALUE = 32'h48434D31;
+  localparam logic [7:0] REVISION = 8'd1;
   localparam int SPACING = (LANES == 2) ? 3 : 2;
-  localparam logic [31:0] CONFIG_VALUE = {14'd0, 2'(SPACING), 3'd0, 5'(ENTRIES), 4'd0, 4'(LANES)};
+  localparam logic [31:0] CONFIG_VALUE = {REVISION, 6'd0, 2'(SPACING), 3'd0, 5'(ENTRIES), 4'd0, 4'(LANES)};
   localparam int COUNTERS = 11;
 
   // address fields
@@ -170,7 +172,7 @@ module hcm_regfile
     end
   end
 
-  // merge threshold
+  // merge threshold and seed keep
   logic [2:0] merge_reg;
   logic       merge_clk;
 
@@ -184,8 +186,10 @@ module hcm_regfile
   always_ff @(posedge merge_clk or negedge rst_n) begin
     if (!rst_n) begin
       merge_reg <= MERGE_SHARED;
+      seed_keep <= 1'b0;
     end else begin
       merge_reg <= acc_wdata[2:0];
+      seed_keep <= acc_wdata[8];
     end
   end
 
@@ -242,6 +246,7 @@ module hcm_regfile
     low_word[0] = ID_VALUE;
     low_word[1] = CONFIG_VALUE;
     low_word[2][2:0] = merge_reg;
+    low_word[2][8] = seed_keep;
     low_word[3][1:0] = {status_parity, status_started};
     for (int n = 0; n < COUNTERS; n++) begin
       low_word[8+n][15:0] = counter[n];
