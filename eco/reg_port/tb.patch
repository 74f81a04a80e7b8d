--- a/tb/hcm_tb.sv
+++ b/tb/hcm_tb.sv
@@ -385,6 +385,40 @@
     end
   end
 
+  // reg_ack and reg_rdata against the pins that their edge sampled. reg_req
+  // and reg_write are read halfway between sc_clk edges, and the outputs just
+  // after each edge, before a reset can clear a reg_ack that the edge raised.
+  localparam real SETTLE_NS = 0.001;
+
+  logic        req_sampled = 1'b0;
+  logic        write_sampled = 1'b0;
+  logic        ack_made = 1'b0;
+  logic [31:0] rdata_made;
+  bit          rdata_known = 1'b0;
+
+  always @(negedge sc_clk) begin
+    req_sampled = reg_req;
+    write_sampled = reg_write;
+  end
+
+  always @(posedge sc_clk) begin
+    #(SETTLE_NS);
+    if (checking && reg_ack === 1'b1 && ack_made !== 1'b1 && req_sampled !== 1'b1) begin
+      fail("reg_ack rose at an sc_clk edge that sampled reg_req low");
+    end
+
+    // reg_rdata loads only in the edge that raises reg_ack for a read. It has
+    // no reset, so it is judged from the first such load after power-up.
+    if (reg_ack === 1'b1 && ack_made !== 1'b1 && req_sampled === 1'b1 && write_sampled === 1'b0) begin
+      rdata_known = 1'b1;
+    end else if (checking && rdata_known && reg_rdata !== rdata_made) begin
+      fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h without the acknowledge of a read", rdata_made,
+                     reg_rdata));
+    end
+    ack_made = reg_ack;
+    rdata_made = reg_rdata;
+  end
+
   // Watchdog
   real watchdog_ns = 3.0e6;
 
@@ -1581,6 +1615,9 @@
 
   int reset_hits [3][4];
 
+  // Offsets from AIMED on aim the reset at a handshake phase
+  localparam int AIMED = 100;
+
   task automatic reset_case(input int kind, input int offset);
     stim_window windows [$];
     logic [7:0] changed [$];
@@ -1660,9 +1697,17 @@
         end
       join_none
       @(posedge reg_req);
-      repeat (offset) @(posedge sc_clk);
+      if (offset < AIMED) begin
+        repeat (offset) @(posedge sc_clk);
+      end else begin
+        wait (reg_req === (offset != AIMED + 2) && reg_ack === (offset != AIMED));
+      end
+    end
+    if (offset < AIMED) begin
+      #(0.2 + real'($urandom_range(2400)) / 100.0);
+    end else begin
+      #(1.0);
     end
-    #(0.2 + real'($urandom_range(2400)) / 100.0);
 
     // reset, with the handshake phase at that moment
     phase = reg_req ? (reg_ack ? 1 : 0) : (reg_ack ? 2 : 3);
@@ -1731,6 +1776,304 @@
     reg_check(ADDR_STATUS);
   endtask
 
+  // ---------------------------------------------------------------------
+  // accesses held across a reset and dropped before their acknowledge
+
+  localparam logic [31:0] HELD_WRITE = 32'h0000_0105;
+  localparam logic [31:0] LATER_WRITE = 32'h0000_0103;
+  localparam real DRIVE_NS = 1.0;
+
+  // A request held across a reset is taken at edge 4 after the later release
+  // and acknowledged 3 or 4 cycles later. A request dropped before its
+  // acknowledge can hold the next take back by up to 6 cycles.
+  localparam int TAKE_EDGE = 4;
+  localparam int ACK_EARLIEST = 3;
+  localparam int ACK_LATEST = 10;
+
+  string held_kind_name [3] = '{"rst_n", "sc_rst_n", "both"};
+  string held_access_name [2] = '{"read", "write"};
+  string held_phase_name [2] = '{"raised before", "acknowledged before"};
+  int    held_latency_low = 1000;
+  int    held_latency_high = 0;
+
+  // One access on the master's pins, raised after the first sc_clk edge that
+  // leaves reg_ack low and dropped after the edge that raises it, unless the
+  // master holds it. The pins change DRIVE_NS after the edge, because a
+  // change that the bench makes at an edge can reach the flops of that same
+  // edge in Verilator. latency counts the cycles from the first edge that
+  // samples reg_req high to the edge that raises reg_ack.
+  task automatic held_access(input string label, input bit write, input logic [7:0] addr,
+                             input logic [31:0] data, input bit hold, output logic [31:0] rdata,
+                             output bit done, output int latency);
+    int waited;
+
+    waited = 0;
+    do begin
+      @(posedge sc_clk);
+      #(DRIVE_NS);
+      waited++;
+    end while (reg_ack !== 1'b0 && waited <= ACK_LATEST);
+    if (reg_ack !== 1'b0) begin
+      fail($sformatf("%s: reg_ack stays high before access to 0x%02h", label, addr));
+    end
+    master.reg_write = write;
+    master.reg_addr = addr;
+    master.reg_wdata = write ? data : $urandom;
+    master.reg_req = 1'b1;
+
+    waited = 0;
+    do begin
+      @(posedge sc_clk);
+      #(DRIVE_NS);
+      waited++;
+      done = (reg_ack === 1'b1);
+    end while (!done && waited <= ACK_LATEST);
+    rdata = reg_rdata;
+    latency = waited - 1;
+    if (!done || !hold) begin
+      master.reg_req = 1'b0;
+    end
+    if (!done) begin
+      fail($sformatf("%s: no acknowledge for access to 0x%02h", label, addr));
+    end else if (latency < ACK_EARLIEST || latency > ACK_LATEST) begin
+      fail($sformatf("%s: reg_ack for 0x%02h rose %0d cycles after reg_req, expected %0d to %0d", label, addr,
+                     latency, ACK_EARLIEST, ACK_LATEST));
+    end
+  endtask
+
+  // A read raised or held across a reset, as the reset ends. It waits for
+  // edge 4, whatever the port held before the reset.
+  task automatic read_after_reset(input string label, input logic [7:0] addr);
+    bit done;
+    int count;
+
+    release master.reg_req;
+    master.reg_write = 1'b0;
+    master.reg_addr = addr;
+    master.reg_req = 1'b1;
+    done = 1'b0;
+    count = 0;
+    while (!done && count < TAKE_EDGE + 4) begin
+      @(posedge sc_clk);
+      #(DRIVE_NS);
+      count++;
+      done = (reg_ack === 1'b1);
+    end
+    master.reg_req = 1'b0;
+    if (!done || count < TAKE_EDGE + ACK_EARLIEST) begin
+      fail($sformatf("%s: read of 0x%02h acknowledged at edge %0d after the reset, expected %0d or %0d", label,
+                     addr, done ? count : 0, TAKE_EDGE + ACK_EARLIEST, TAKE_EDGE + 4));
+    end else begin
+      compare_read(addr, reg_rdata, 0);
+    end
+  endtask
+
+  // A read or a write of MERGE is held across a reset, because its master is
+  // slow to drop reg_req. It was either acknowledged before the reset or
+  // raised just before it, so that no edge sampled it. Edge 1 is the first
+  // sc_clk edge after the release of the later reset, and edge drop is the
+  // first to sample reg_req low. Until a read is acknowledged, reg_rdata holds
+  // ID, or MERGE as it was before the reset, and either differs from MERGE
+  // after rst_n.
+  task automatic held_case(input int kind, input int drop, input bit write, input bit acknowledged);
+    string label;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [7:0] spare;
+    bit done;
+    bit held_done;
+    int latency;
+
+    label = $sformatf("held %s %s %s, reg_req low from edge %0d", held_access_name[write],
+                      held_phase_name[acknowledged], held_kind_name[kind], drop);
+    $display("%s at %0.3f ns", label, $realtime);
+    reg_check(ADDR_ID);
+    wait (!master.busy);
+
+    // held access, then the reset
+    if (acknowledged) begin
+      held_access(label, write, ADDR_MERGE, HELD_WRITE, 1'b1, data, done, latency);
+      if (done && write) begin
+        config_writes.push_back(int'(edge_count));
+        model.write_register(ADDR_MERGE, HELD_WRITE);
+      end else if (done) begin
+        compare_read(ADDR_MERGE, data, 0);
+      end
+      repeat (random_range(0, 2)) @(posedge sc_clk);
+    end else begin
+      @(posedge sc_clk);
+      #(DRIVE_NS);
+      master.reg_write = write;
+      master.reg_addr = ADDR_MERGE;
+      master.reg_wdata = write ? HELD_WRITE : $urandom;
+      master.reg_req = 1'b1;
+    end
+    #(0.2 + real'($urandom_range(2300)) / 100.0);
+    force master.reg_req = 1'b1;
+    pulse_resets(kind != 1, kind != 0);
+
+    // the held access again, dropped just after edge drop - 1
+    held_done = 1'b0;
+    for (int count = 1; count < drop; count++) begin
+      @(posedge sc_clk);
+      #(DRIVE_NS);
+      if (reg_ack === 1'b1 && !held_done) begin
+        held_done = 1'b1;
+        if (count < TAKE_EDGE + ACK_EARLIEST) begin
+          fail($sformatf("%s: reg_ack for the held access at edge %0d", label, count));
+        end
+        if (!write) begin
+          compare_read(ADDR_MERGE, reg_rdata, 0);
+        end
+      end
+    end
+    release master.reg_req;
+    master.reg_req = 1'b0;
+
+    // acknowledged by edge 8, and made once unless dropped at edge 4
+    if (drop > TAKE_EDGE + 4 && !held_done) begin
+      fail($sformatf("%s: no acknowledge before the drop", label));
+    end
+    if (write && drop > TAKE_EDGE) begin
+      config_writes.push_back(int'(edge_count));
+      model.write_register(ADDR_MERGE, HELD_WRITE);
+    end
+
+    // next access at once, then MERGE read back and rewritten
+    if (acknowledged) begin
+      held_access(label, 1'b0, ADDR_CONFIG, 32'h0, 1'b0, data, done, latency);
+      if (done) begin
+        compare_read(ADDR_CONFIG, data, 0);
+      end
+    end else begin
+      spare = spare_register();
+      value = $urandom;
+      held_access(label, 1'b1, spare, value, 1'b0, data, done, latency);
+      if (done) begin
+        config_writes.push_back(int'(edge_count));
+        model.write_register(spare, value);
+      end
+    end
+    if (done) begin
+      held_latency_low = (latency < held_latency_low) ? latency : held_latency_low;
+      held_latency_high = (latency > held_latency_high) ? latency : held_latency_high;
+    end
+    held_access(label, 1'b0, ADDR_MERGE, 32'h0, 1'b0, data, done, latency);
+    if (done) begin
+      compare_read(ADDR_MERGE, data, 0);
+    end
+    held_access(label, 1'b1, ADDR_MERGE, LATER_WRITE, 1'b0, data, done, latency);
+    if (done) begin
+      config_writes.push_back(int'(edge_count));
+      model.write_register(ADDR_MERGE, LATER_WRITE);
+    end
+    if (!acknowledged) begin
+      held_access(label, 1'b0, spare, 32'h0, 1'b0, data, done, latency);
+      if (done) begin
+        compare_read(spare, data, 0);
+      end
+    end
+
+    // no acknowledge left over
+    repeat (ACK_LATEST) @(posedge sc_clk);
+  endtask
+
+  // A second reset meets a held request that was dropped at edge 5: a write
+  // while it is still inside (to edge 7), or a read while a read raised at
+  // once waits behind it (taken at edge 10). The port must come out of that
+  // reset as out of any other.
+  task automatic reset_inside(input int kind, input bit waiting);
+    string label;
+    logic [31:0] data;
+    bit done;
+    int latency;
+
+    if (waiting) begin
+      label = $sformatf("second %s while a read waits behind a dropped read", held_kind_name[kind]);
+    end else begin
+      label = $sformatf("second %s while a dropped write is inside", held_kind_name[kind]);
+    end
+    $display("%s at %0.3f ns", label, $realtime);
+    reg_check(ADDR_ID);
+    wait (!master.busy);
+
+    // held access raised just before the first reset
+    @(posedge sc_clk);
+    #(DRIVE_NS);
+    master.reg_write = !waiting;
+    master.reg_addr = ADDR_MERGE;
+    master.reg_wdata = HELD_WRITE;
+    master.reg_req = 1'b1;
+    #(0.2 + real'($urandom_range(2300)) / 100.0);
+    force master.reg_req = 1'b1;
+    pulse_resets(kind != 1, kind != 0);
+
+    // dropped at edge 5
+    repeat (TAKE_EDGE) @(posedge sc_clk);
+    #(DRIVE_NS);
+    release master.reg_req;
+    master.reg_req = 1'b0;
+    if (!waiting) begin
+      config_writes.push_back(int'(edge_count));
+      model.write_register(ADDR_MERGE, HELD_WRITE);
+    end
+
+    // second reset, with a read raised at once waiting or none
+    if (waiting) begin
+      @(posedge sc_clk);
+      #(DRIVE_NS);
+      master.reg_write = 1'b0;
+      master.reg_addr = ADDR_CONFIG;
+      master.reg_req = 1'b1;
+      repeat (random_range(2, 3)) @(posedge sc_clk);
+    end else begin
+      repeat (2) @(posedge sc_clk);
+    end
+    #(0.2 + real'($urandom_range(2300)) / 100.0);
+    if (reg_ack !== 1'b0) begin
+      fail($sformatf("%s: reg_ack high before the reset", label));
+    end
+    if (waiting) begin
+      force master.reg_req = 1'b1;
+    end
+    pulse_resets(kind != 1, kind != 0);
+
+    read_after_reset(label, waiting ? ADDR_CONFIG : ADDR_MERGE);
+    held_access(label, 1'b0, ADDR_MERGE, 32'h0, 1'b0, data, done, latency);
+    if (done) begin
+      compare_read(ADDR_MERGE, data, 0);
+    end
+    held_access(label, 1'b1, ADDR_MERGE, LATER_WRITE, 1'b0, data, done, latency);
+    if (done) begin
+      config_writes.push_back(int'(edge_count));
+      model.write_register(ADDR_MERGE, LATER_WRITE);
+    end
+    repeat (ACK_LATEST) @(posedge sc_clk);
+  endtask
+
+  task automatic held_requests();
+    logic [31:0] merge_value;
+
+    merge_value = model.read_register(ADDR_MERGE);
+    write_register(ADDR_MERGE, LATER_WRITE);
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int drop = TAKE_EDGE; drop <= TAKE_EDGE + 5; drop++) begin
+        for (int write = 0; write < 2; write++) begin
+          held_case(kind, drop, 1'(write), 1'b1);
+          held_case(kind, drop, 1'(write), 1'b0);
+        end
+      end
+      reset_inside(kind, 1'b0);
+      reset_inside(kind, 1'b1);
+    end
+    write_register(ADDR_MERGE, merge_value);
+    reg_check(ADDR_MERGE);
+    $display("held requests: the next access acknowledged %0d to %0d cycles after reg_req", held_latency_low,
+             held_latency_high);
+    drain();
+    check_counters();
+  endtask
+
   task automatic test_resets();
     string kind_name [3] = '{"rst_n", "sc_rst_n", "both"};
     string phase_name [4] = '{"request raised", "acknowledge high", "request dropped", "idle"};
@@ -1743,6 +2086,18 @@
         reset_case(kind, offset);
       end
     end
+
+    // A handshake phase that no offset met is aimed at, 1 ns into it. A
+    // phase of one or two cycles is met by chance alone, and a port that
+    // holds a dropped request longer moves the cases after it.
+    for (int kind = 0; kind < 3; kind++) begin
+      for (int phase = 0; phase < 3; phase++) begin
+        if (reset_hits[kind][phase] == 0) begin
+          $display("resets: %s aimed at phase '%s'", kind_name[kind], phase_name[phase]);
+          reset_case(kind, AIMED + phase);
+        end
+      end
+    end
     foreach (reset_hits[kind, phase]) begin
       $display("resets: %s in phase '%s': %0d times", kind_name[kind], phase_name[phase],
                reset_hits[kind][phase]);
@@ -1750,6 +2105,7 @@
         fail($sformatf("resets: %s never applied in phase '%s'", kind_name[kind], phase_name[phase]));
       end
     end
+    held_requests();
   endtask
 
   // ---------------------------------------------------------------------
