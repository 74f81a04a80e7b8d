--- a/rtl/hcm_reg_port.sv
+++ b/rtl/hcm_reg_port.sv
@@ -4,7 +4,8 @@
 // cycle and raises done, which crosses back to raise reg_ack. The sc_clk side is reset by either
 // block reset, so reg_ack drops at once and a request waits until both domains are out of reset.
 // Read data is held without reset on both sides, so a reset never turns a completed read into
-// cleared data.
+// cleared data. A request stays up inside until its done has come back, even when the master
+// drops reg_req first, and such a request is never acknowledged.
 module hcm_reg_port (
   input  logic        clk,
   input  logic        rst_n,
@@ -63,6 +64,7 @@
   // reset cut off.
   logic        running;
   logic        take;
+  logic        dropped;
   logic        acknowledge;
   logic        request_write;
   logic [7:0]  request_addr;
@@ -71,15 +73,20 @@
 
   assign take = running & reg_req & ~request & ~done_sc;
 
+  // Only a request taken again after a reset can lose reg_req before its acknowledge. It is held
+  // until done comes back, because a done pulse of a short request can slip between two sc_clk
+  // edges, and dropped keeps that done, and a reg_req raised again meanwhile, from acknowledging.
   always_ff @(posedge sc_clk or negedge sc_reset_n) begin
     if (!sc_reset_n) begin
       running <= 1'b0;
       request <= 1'b0;
+      dropped <= 1'b0;
       acknowledge <= 1'b0;
     end else begin
       running <= 1'b1;
-      request <= take | (request & reg_req);
-      acknowledge <= request & done_sc;
+      request <= take | (request & ~done_sc) | (request & reg_req & ~dropped);
+      dropped <= request & (dropped | ~reg_req);
+      acknowledge <= request & done_sc & ~dropped & (reg_req | acknowledge);
     end
   end
 
@@ -102,7 +109,7 @@
 
   hcm_clock_gate read_sc_gate (
     .clk        (sc_clk),
-    .enable     (request & done_sc & ~acknowledge & ~request_write),
+    .enable     (request & done_sc & ~dropped & reg_req & ~acknowledge & ~request_write),
     .test_enable(scan_en),
     .gated_clk  (read_sc_clk)
   );
