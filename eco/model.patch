diff --git a/model/hcm_model_pkg.sv b/model/hcm_model_pkg.sv
index 0596736..78d0a47 100644
--- a/model/hcm_model_pkg.sv
+++ b/model/hcm_model_pkg.sv
@@ -68,8 +68,15 @@ package hcm_model_pkg;
   localparam int COUNTER_LAST = COUNTER_FIRST + COUNTER_COUNT - 1;
 
   localparam bit [31:0] ID_VALUE = 32'h48434D31;
+  localparam bit [7:0] REVISION = 8'h01;
   localparam int WINDOW_CYCLES = 54;
 
+  // Write window of SEED_KEEP against the cycle in which reg_ack rises. The
+  // model counts it from the cycle of its write_register call, so a caller
+  // that wants the exact window makes that call when reg_ack rises.
+  localparam int SEED_GUARD_BEFORE = 24;
+  localparam int SEED_GUARD_AFTER = 16;
+
   localparam int ADDR_ID = 'h00;
   localparam int ADDR_CONFIG = 'h01;
   localparam int ADDR_MERGE = 'h02;
@@ -115,6 +122,7 @@ package hcm_model_pkg;
     bit [15:0] weight [8][6];
     bit [23:0] threshold [15];
     bit [2:0] merge_shared;
+    bit seed_keep;
     int counters [COUNTER_COUNT];
 
     function new(int lane_count = 3);
@@ -135,6 +143,7 @@ package hcm_model_pkg;
         threshold[j] = THRESHOLD[j];
       end
       merge_shared = MERGE_SHARED;
+      seed_keep = 1'b0;
       for (int n = 0; n < COUNTER_COUNT; n++) begin
         counters[n] = 0;
       end
@@ -148,6 +157,7 @@ package hcm_model_pkg;
       other.weight = weight;
       other.threshold = threshold;
       other.merge_shared = merge_shared;
+      other.seed_keep = seed_keep;
       other.counters = counters;
       return other;
     endfunction
@@ -171,6 +181,7 @@ package hcm_model_pkg;
       int k = address % 8;
       if (address == ADDR_MERGE) begin
         merge_shared = data[2:0];
+        seed_keep = data[8];
         return WRITE_MERGE;
       end
       if (address >= COUNTER_FIRST && address < COUNTER_LAST + 1) begin
@@ -211,8 +222,10 @@ package hcm_model_pkg;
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
@@ -305,10 +318,11 @@ package hcm_model_pkg;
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
@@ -463,6 +477,7 @@ package hcm_model_pkg;
 
   typedef struct {
     int            cycle;
+    int            after;
     hcm_registers  previous;
   } hcm_fit_write_t;
 
@@ -616,8 +631,10 @@ package hcm_model_pkg;
       open_event.accepted_cells.push_back(cell_address);
 
       // Writes whose new value may not have reached this candidate
-      while (fit_writes.size() > 0 && now >= fit_writes[0].cycle + guard_after) begin
-        void'(fit_writes.pop_front());
+      for (int n = fit_writes.size() - 1; n >= 0; n--) begin
+        if (now >= fit_writes[n].cycle + fit_writes[n].after) begin
+          fit_writes.delete(n);
+        end
       end
       foreach (fit_writes[n]) begin
         if (fit_differs(fit, fit_candidate(fit_writes[n].previous, cell_address, mask, stub))) begin
@@ -633,7 +650,7 @@ package hcm_model_pkg;
       record.stub = stub;
       record.fit = fit;
       recent.push_back(record);
-      while (recent.size() > 0 && recent[0].cycle < now - guard_before) begin
+      while (recent.size() > 0 && recent[0].cycle < now - lookback()) begin
         void'(recent.pop_front());
       end
 
@@ -658,6 +675,25 @@ package hcm_model_pkg;
       endcase
     endfunction
 
+    protected function int lookback();
+      return (SEED_GUARD_BEFORE > guard_before) ? SEED_GUARD_BEFORE : guard_before;
+    endfunction
+
+    // Candidates fitted from cycle first on whose fit the write may change
+    protected function void fit_write(hcm_registers previous, int first, int after);
+      hcm_fit_write_t record;
+      foreach (recent[n]) begin
+        if (recent[n].cycle >= first &&
+            fit_differs(recent[n].fit, fit_candidate(regs, recent[n].cell_address, recent[n].mask, recent[n].stub))) begin
+          mark_uncertain(recent[n].window, 1);
+        end
+      end
+      record.cycle = cycle_count;
+      record.after = after;
+      record.previous = previous;
+      fit_writes.push_back(record);
+    endfunction
+
     protected function void close_window(int now);
       open_event.close_cycle = now;
       merge_event(open_event.entries, int'(regs.merge_shared), open_event.parity, open_event.words, open_event.kills);
@@ -697,20 +733,13 @@ package hcm_model_pkg;
           uncertain_counter[int'(addr) - COUNTER_FIRST] = 0;
         end
         WRITE_FIT: begin
-          foreach (recent[n]) begin
-            if (recent[n].cycle >= cycle_count - guard_before &&
-                fit_differs(recent[n].fit, fit_candidate(regs, recent[n].cell_address, recent[n].mask, recent[n].stub))) begin
-              mark_uncertain(recent[n].window, 1);
-            end
-          end
-          begin
-            hcm_fit_write_t record;
-            record.cycle = cycle_count;
-            record.previous = previous;
-            fit_writes.push_back(record);
-          end
+          fit_write(previous, cycle_count - guard_before, guard_after);
         end
         WRITE_MERGE: begin
+          // A candidate exactly SEED_GUARD_BEFORE cycles back has the old value
+          if (previous.seed_keep != regs.seed_keep) begin
+            fit_write(previous, cycle_count - SEED_GUARD_BEFORE + 1, SEED_GUARD_AFTER);
+          end
           if (previous.merge_shared != regs.merge_shared) begin
             foreach (pending[n]) begin
               if (pending[n].close_cycle >= cycle_count - guard_merge) begin
