diff --git a/model/hcm_model_pkg.sv b/model/hcm_model_pkg.sv
index 0596736..b59890d 100644
--- a/model/hcm_model_pkg.sv
+++ b/model/hcm_model_pkg.sv
@@ -68,8 +68,17 @@ package hcm_model_pkg;
   localparam int COUNTER_LAST = COUNTER_FIRST + COUNTER_COUNT - 1;
 
   localparam bit [31:0] ID_VALUE = 32'h48434D31;
+  localparam bit [7:0] REVISION = 8'h01;
   localparam int WINDOW_CYCLES = 54;
 
+  // A SEED_KEEP write reaches a candidate at the pins SEED_NEW_BEFORE or
+  // fewer cycles before the cycle in which reg_ack rises, and not one
+  // SEED_OLD_BEFORE or more cycles before it. The model hears of a write
+  // only after those candidates, so it counts the window back from its
+  // write_register call and leaves every candidate inside it open.
+  localparam int SEED_OLD_BEFORE = 25;
+  localparam int SEED_NEW_BEFORE = 16;
+
   localparam int ADDR_ID = 'h00;
   localparam int ADDR_CONFIG = 'h01;
   localparam int ADDR_MERGE = 'h02;
@@ -115,6 +124,7 @@ package hcm_model_pkg;
     bit [15:0] weight [8][6];
     bit [23:0] threshold [15];
     bit [2:0] merge_shared;
+    bit seed_keep;
     int counters [COUNTER_COUNT];
 
     function new(int lane_count = 3);
@@ -135,6 +145,7 @@ package hcm_model_pkg;
         threshold[j] = THRESHOLD[j];
       end
       merge_shared = MERGE_SHARED;
+      seed_keep = 1'b0;
       for (int n = 0; n < COUNTER_COUNT; n++) begin
         counters[n] = 0;
       end
@@ -148,6 +159,7 @@ package hcm_model_pkg;
       other.weight = weight;
       other.threshold = threshold;
       other.merge_shared = merge_shared;
+      other.seed_keep = seed_keep;
       other.counters = counters;
       return other;
     endfunction
@@ -171,6 +183,7 @@ package hcm_model_pkg;
       int k = address % 8;
       if (address == ADDR_MERGE) begin
         merge_shared = data[2:0];
+        seed_keep = data[8];
         return WRITE_MERGE;
       end
       if (address >= COUNTER_FIRST && address < COUNTER_LAST + 1) begin
@@ -211,8 +224,10 @@ package hcm_model_pkg;
         data[3:0] = lanes[3:0];
         data[12:8] = cap_value[4:0];
         data[17:16] = spacing_value[1:0];
+        data[31:24] = REVISION;
       end else if (address == ADDR_MERGE) begin
         data[2:0] = merge_shared;
+        data[8] = seed_keep;
       end else if (address == ADDR_STATUS) begin
         data[1:0] = status;
       end else if (address >= COUNTER_FIRST && address < COUNTER_LAST + 1) begin
@@ -305,10 +320,11 @@ package hcm_model_pkg;
       end
     end
 
-    // Seed check
+    // Seed check, which SEED_KEEP turns off
     fit.fit_q = (fit.curv >>> 8) + 16;
     fit.fit_p = fit.phi0 >>> 8;
-    if (fit.fit_q - cell_q > 1 || cell_q - fit.fit_q > 1 || fit.fit_p - cell_p > 1 || cell_p - fit.fit_p > 1) begin
+    if (!regs.seed_keep &&
+        (fit.fit_q - cell_q > 1 || cell_q - fit.fit_q > 1 || fit.fit_p - cell_p > 1 || cell_p - fit.fit_p > 1)) begin
       fit.drop = DROP_SEED;
     end
     return fit;
@@ -633,7 +649,7 @@ package hcm_model_pkg;
       record.stub = stub;
       record.fit = fit;
       recent.push_back(record);
-      while (recent.size() > 0 && recent[0].cycle < now - guard_before) begin
+      while (recent.size() > 0 && recent[0].cycle < now - lookback()) begin
         void'(recent.pop_front());
       end
 
@@ -658,6 +674,20 @@ package hcm_model_pkg;
       endcase
     endfunction
 
+    protected function int lookback();
+      return (SEED_OLD_BEFORE > guard_before) ? SEED_OLD_BEFORE : guard_before;
+    endfunction
+
+    // Candidates from cycle first on whose fit the write changes
+    protected function void mark_refit(int first);
+      foreach (recent[n]) begin
+        if (recent[n].cycle >= first &&
+            fit_differs(recent[n].fit, fit_candidate(regs, recent[n].cell_address, recent[n].mask, recent[n].stub))) begin
+          mark_uncertain(recent[n].window, 1);
+        end
+      end
+    endfunction
+
     protected function void close_window(int now);
       open_event.close_cycle = now;
       merge_event(open_event.entries, int'(regs.merge_shared), open_event.parity, open_event.words, open_event.kills);
@@ -697,12 +727,7 @@ package hcm_model_pkg;
           uncertain_counter[int'(addr) - COUNTER_FIRST] = 0;
         end
         WRITE_FIT: begin
-          foreach (recent[n]) begin
-            if (recent[n].cycle >= cycle_count - guard_before &&
-                fit_differs(recent[n].fit, fit_candidate(regs, recent[n].cell_address, recent[n].mask, recent[n].stub))) begin
-              mark_uncertain(recent[n].window, 1);
-            end
-          end
+          mark_refit(cycle_count - guard_before);
           begin
             hcm_fit_write_t record;
             record.cycle = cycle_count;
@@ -711,6 +736,9 @@ package hcm_model_pkg;
           end
         end
         WRITE_MERGE: begin
+          if (previous.seed_keep != regs.seed_keep) begin
+            mark_refit(cycle_count - SEED_OLD_BEFORE + 1);
+          end
           if (previous.merge_shared != regs.merge_shared) begin
             foreach (pending[n]) begin
               if (pending[n].close_cycle >= cycle_count - guard_merge) begin
