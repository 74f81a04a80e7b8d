diff --git a/design.json b/design.json
index d1adf04..0427cbc 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=chain",
       "+test=turns",
       "+test=resets",
-      "+test=regs"
+      "+test=regs",
+      "+test=seed_keep"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/hcm_tb.sv b/tb/hcm_tb.sv
index cd7edcd..1007fa5 100644
--- a/tb/hcm_tb.sv
+++ b/tb/hcm_tb.sv
@@ -1789,6 +1789,378 @@ module hcm_tb;
     end
   endtask
 
+  // ---------------------------------------------------------------------
+  // hcm_fix: SEED_KEEP in MERGE[8] and the revision in CONFIG[31:24]
+
+  // the block as built, 2 lanes, revision 1
+  localparam logic [31:0] CONFIG_FIX = 32'h0103_1002;
+  localparam logic [31:0] MERGE_BITS = 32'h0000_0107;
+  localparam logic [31:0] SEED_KEEP_BIT = 32'h0000_0100;
+
+  typedef struct {
+    logic        parity;
+    logic [9:0]  cell_address;
+    logic [47:0] ids;
+    int          edge_number;
+  } seen_t;
+
+  bit          seed_watch = 1'b0;
+  int          seed_edges = 0;
+  seen_t       seen_candidates [$];
+  seen_t       seen_survivors [$];
+  bit          seed_write_armed = 1'b0;
+  logic [31:0] seed_write_data;
+  int          seed_ack_edge = -1;
+
+  function automatic logic [47:0] present_ids(logic [5:0] mask, logic [197:0] stub);
+    logic [47:0] ids;
+
+    ids = '0;
+    for (int k = 0; k < 6; k++) begin
+      if (mask[k]) begin
+        ids[8 * k +: 8] = stub[33 * k + 25 +: 8];
+      end
+    end
+    return ids;
+  endfunction
+
+  // candidates and survivors at the pins, each with its clk edge
+  always @(posedge clk) begin : seed_monitor
+    seen_t seen;
+
+    seed_edges++;
+    seen.edge_number = seed_edges;
+    if (seed_watch && rst_n === 1'b1 && cand_valid === 1'b1) begin
+      seen.parity = cand_event;
+      seen.cell_address = cand_cell;
+      seen.ids = present_ids(cand_mask, cand_stub);
+      seen_candidates.push_back(seen);
+    end
+    if (seed_watch && rst_n === 1'b1 && surv_valid === 1'b1) begin
+      seen.parity = surv_event;
+      seen.cell_address = surv_cell;
+      seen.ids = surv_stub_id;
+      seen_survivors.push_back(seen);
+    end
+  end
+
+  // The model takes an armed MERGE write when reg_ack rises, so that its
+  // write window counts from the same cycle as the interface's.
+  always @(posedge reg_ack) begin
+    if (seed_write_armed) begin
+      seed_write_armed = 1'b0;
+      seed_ack_edge = seed_edges;
+      config_writes.push_back(int'(edge_count));
+      model.write_register(ADDR_MERGE, seed_write_data);
+    end
+  end
+
+  function automatic bit survived(seen_t candidate);
+    foreach (seen_survivors[n]) begin
+      if (seen_survivors[n].parity === candidate.parity && seen_survivors[n].cell_address === candidate.cell_address &&
+          seen_survivors[n].ids === candidate.ids) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  function automatic logic [31:0] merge_word(bit keep, int threshold);
+    return (keep ? SEED_KEEP_BIT : 32'h0) | 32'(threshold);
+  endfunction
+
+  // read against a value of the interface and against the model
+  task automatic expect_register(input logic [7:0] addr, input logic [31:0] expected);
+    logic [31:0] data;
+
+    read_register(addr, data);
+    if (data !== expected) begin
+      fail($sformatf("seed_keep: register 0x%02h read 0x%08h, expected 0x%08h", addr, data, expected));
+    end
+    compare_read(addr, data, 0);
+  endtask
+
+  task automatic expect_counter(input int index, input int expected);
+    logic [31:0] data;
+
+    read_register(COUNTER_BASE + 8'(index), data);
+    if (data !== 32'(expected)) begin
+      fail($sformatf("seed_keep: counter %s read %0d, expected %0d", counter_name(index), data, expected));
+    end
+  endtask
+
+
+  function automatic seed_case new_seed_case();
+    seed_case item;
+    hcm_registers strict;
+
+    item = new();
+    strict = model.regs.copy();
+    strict.seed_keep = 1'b0;
+    build_seed_case(strict, cap, item);
+    return item;
+  endfunction
+
+  // One event of a case at the current SEED_KEEP, checked word by word and
+  // counter by counter against the case
+  task automatic run_seed_case(input seed_case item, input bit keep);
+    stim_window windows [$];
+    seen_t expected [$];
+    seen_t seen;
+    int index;
+    int counters [6] = '{CNT_DROP_SEED, CNT_DROP_SAME_CELL, CNT_KILL, CNT_DROP_PATTERN, CNT_DROP_CHI2, CNT_SURVIVOR};
+    int counts [6];
+
+    clear_counters();
+    seen_survivors.delete();
+    windows.push_back(list_window(item.list, keep ? "seed keep on" : "seed keep off"));
+    send_windows(windows);
+    drain();
+
+    foreach (item.list[n]) begin
+      if (keep ? item.kept_on[n] : item.kept_off[n]) begin
+        seen.cell_address = item.list[n].cell_address;
+        seen.ids = present_ids(item.list[n].mask, item.list[n].stub);
+        expected.push_back(seen);
+      end
+    end
+    if (seen_survivors.size() != expected.size()) begin
+      fail($sformatf("seed_keep: %0d survivors at SEED_KEEP %0d, expected %0d", seen_survivors.size(), keep,
+                     expected.size()));
+    end
+    foreach (expected[n]) begin
+      if (n < seen_survivors.size() && (seen_survivors[n].cell_address !== expected[n].cell_address ||
+                                        seen_survivors[n].ids !== expected[n].ids)) begin
+        fail($sformatf("seed_keep: survivor %0d at SEED_KEEP %0d is (%0d,%0d), expected (%0d,%0d)", n, keep,
+                       seen_survivors[n].cell_address[9:5], seen_survivors[n].cell_address[4:0],
+                       expected[n].cell_address[9:5], expected[n].cell_address[4:0]));
+      end
+    end
+
+    index = int'(keep);
+    counts = '{item.drop_seed[index], item.same_cell[index], item.kills[index], item.drop_pattern, item.drop_chi2,
+               expected.size()};
+    foreach (counters[n]) begin
+      expect_counter(counters[n], counts[n]);
+    end
+    check_counters();
+  endtask
+
+  // MERGE holds [2:0] and [8], CONFIG carries the revision and ignores writes
+  task automatic seed_registers();
+    logic [7:0] addrs [2] = '{ADDR_CONFIG, ADDR_MERGE};
+    logic [31:0] values [$];
+    logic [31:0] expected;
+
+    values = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0100, 32'hFFFF_FEFF, 32'h0000_0007, 32'h0000_0200};
+    repeat (4) begin
+      values.push_back($urandom);
+    end
+    foreach (addrs[a]) begin
+      for (int n = -1; n < values.size(); n++) begin
+        if (addrs[a] == ADDR_CONFIG) begin
+          expected = CONFIG_FIX;
+        end else begin
+          expected = (n < 0) ? 32'(MERGE_SHARED) : values[n] & MERGE_BITS;
+        end
+        if (n >= 0) begin
+          write_register(addrs[a], values[n]);
+        end
+        expect_register(addrs[a], expected);
+      end
+    end
+    write_register(ADDR_MERGE, 32'(MERGE_SHARED));
+  endtask
+
+  // One write of SEED_KEEP while seed misses pass the filter, one every
+  // spacing cycles over three windows. A candidate at the pins
+  // SEED_OLD_BEFORE or more cycles before the cycle in which reg_ack rises
+  // must see the old value, and one SEED_NEW_BEFORE or fewer cycles before
+  // it, or later, the new one. hit_old and hit_new tell whether a candidate
+  // stood exactly on either edge.
+  task automatic seed_write_in_flight(input bit keep, output bit hit_old, output bit hit_new);
+    stim_window windows [$];
+    stim_window quiet;
+    hcm_registers strict;
+    logic [9:0] slots [$];
+    cand_t list [$];
+    logic [31:0] unused;
+    logic [31:0] data;
+    bit done;
+    bit expected;
+    int offsets_q [8] = '{2, -2, 0, 0, 2, -2, 2, 1};
+    int offsets_p [8] = '{0, 0, 2, -2, 2, -2, -1, -2};
+    int pick;
+    int offset;
+    int ack_edge;
+    int start;
+    int unsettled;
+
+    hit_old = 1'b0;
+    hit_new = 1'b0;
+    strict = model.regs.copy();
+    strict.seed_keep = 1'b0;
+    for (int n = 0; n < 3; n++) begin
+      seed_slots(slots);
+      list.delete();
+      while (list.size() < cap) begin
+        pick = int'($urandom_range(7));
+        list.push_back(seed_miss_on_slot(strict, slots, offsets_q[pick], offsets_p[pick], 6'h3F));
+      end
+      windows.push_back(list_window(list, "seed stream", (n == 0) ? 2 * spacing : 0));
+    end
+    quiet = new("quiet");
+    windows.push_back(quiet);
+
+    write_register(COUNTER_BASE + 8'(CNT_DROP_SEED), 32'h0);
+    seen_candidates.delete();
+    seen_survivors.delete();
+    queue_windows(windows);
+
+    // reg_ack comes some 12 to 19 cycles after the request starts, and the
+    // stream runs from window cycle 6 to 153
+    wait_window_cycle(windows[0], 0);
+    start = random_range(SEED_OLD_BEFORE - 5, 3 * WINDOW - 40);
+    wait_cycles(start);
+    #(real'($urandom_range(2500)) / 100.0);
+    seed_write_data = merge_word(keep, MERGE_SHARED);
+    seed_write_armed = 1'b1;
+    transfer(1'b1, ADDR_MERGE, seed_write_data, unused, done);
+    if (!done || seed_write_armed) begin
+      fail("seed_keep: the write of SEED_KEEP was not acknowledged");
+      seed_write_armed = 1'b0;
+      return;
+    end
+    drain();
+
+    // reg_ack rose in the cycle that the next clk edge ends
+    ack_edge = seed_ack_edge + 1;
+    unsettled = 0;
+    foreach (seen_candidates[n]) begin
+      offset = seen_candidates[n].edge_number - ack_edge;
+      if (offset <= -SEED_OLD_BEFORE) begin
+        expected = !keep;
+      end else if (offset >= -SEED_NEW_BEFORE) begin
+        expected = keep;
+      end else begin
+        unsettled++;
+        continue;
+      end
+      if (survived(seen_candidates[n]) != expected) begin
+        fail($sformatf("seed_keep: candidate (%0d,%0d) at the pins %0d cycles from reg_ack %s, SEED_KEEP written to %0d",
+                       seen_candidates[n].cell_address[9:5], seen_candidates[n].cell_address[4:0], offset,
+                       expected ? "dropped" : "kept", keep));
+      end
+      if (offset == -SEED_OLD_BEFORE) begin
+        hit_old = 1'b1;
+      end
+      if (offset == -SEED_NEW_BEFORE) begin
+        hit_new = 1'b1;
+      end
+    end
+    if (seen_candidates.size() != 3 * cap) begin
+      fail($sformatf("seed_keep: %0d candidates in the stream, expected %0d", seen_candidates.size(), 3 * cap));
+    end
+
+    // every candidate of the stream either survives or counts in drop_seed
+    read_register(COUNTER_BASE + 8'(CNT_DROP_SEED), data);
+    if (int'(data) != seen_candidates.size() - seen_survivors.size()) begin
+      fail($sformatf("seed_keep: drop_seed %0d after %0d candidates and %0d survivors", data,
+                     seen_candidates.size(), seen_survivors.size()));
+    end
+    $display("seed_keep: SEED_KEEP written to %0d, reg_ack in cycle %0d, %0d candidates between the edges, on edge %0d: %0d, on edge %0d: %0d",
+             keep, ack_edge, unsettled, -SEED_OLD_BEFORE, hit_old, -SEED_NEW_BEFORE, hit_new);
+    clear_counters();
+  endtask
+
+  task automatic seed_in_flight();
+    bit hit_old;
+    bit hit_new;
+    bit seen_old;
+    bit seen_new;
+    int attempts;
+
+    for (int keep = 1; keep >= 0; keep--) begin
+      seen_old = 1'b0;
+      seen_new = 1'b0;
+      attempts = 0;
+      while (!(seen_old && seen_new) && attempts < 30) begin
+        write_register(ADDR_MERGE, merge_word(keep == 0, MERGE_SHARED));
+        seed_write_in_flight(keep == 1, hit_old, hit_new);
+        seen_old |= hit_old;
+        seen_new |= hit_new;
+        attempts++;
+      end
+      if (!(seen_old && seen_new)) begin
+        fail($sformatf("seed_keep: no candidate on an edge of the write window of SEED_KEEP=%0d in %0d attempts",
+                       keep, attempts));
+      end
+    end
+    write_register(ADDR_MERGE, 32'(MERGE_SHARED));
+  endtask
+
+  // Each reset alone with SEED_KEEP set, in mid-traffic: rst_n clears it,
+  // sc_rst_n leaves it. MERGE is read in the first sc_clk cycle after the
+  // reset ends, and a new event shows the bit that the filter uses.
+  task automatic seed_reset(input bit main);
+    stim_window windows [$];
+    stim_window quiet;
+    seed_case item;
+    logic [31:0] merge_value;
+
+    merge_value = merge_word(1'b1, 3);
+    write_register(ADDR_MERGE, merge_value);
+    expect_register(ADDR_MERGE, merge_value);
+    item = new_seed_case();
+    windows.push_back(list_window(item.list, "before reset"));
+    quiet = new("quiet");
+    windows.push_back(quiet);
+    queue_windows(windows);
+    wait_window_cycle(windows[0], random_range(10, 40));
+
+    // off the clk edge, where the reset and the output register would race
+    #(0.2 + real'($urandom_range(780)) / 100.0);
+    if (main) begin
+      $display("seed_keep: rst_n alone with SEED_KEEP set");
+    end else begin
+      $display("seed_keep: sc_rst_n alone with SEED_KEEP set");
+    end
+    pulse_resets(main, !main);
+    @(posedge sc_clk);
+    expect_register(ADDR_MERGE, main ? 32'(MERGE_SHARED) : merge_value);
+    drain();
+    check_counters();
+
+    item = new_seed_case();
+    run_seed_case(item, !main);
+    write_register(ADDR_MERGE, 32'(MERGE_SHARED));
+  endtask
+
+  task automatic test_seed_keep();
+    seed_case item;
+    bit keep;
+
+    seed_watch = 1'b1;
+    seed_registers();
+
+    // the same event at 0 and 1, and a second one at 1 and 0
+    for (int round = 0; round < 2; round++) begin
+      item = new_seed_case();
+      for (int n = 0; n < 2; n++) begin
+        keep = (n == round) ? 1'b0 : 1'b1;
+        write_register(ADDR_MERGE, merge_word(keep, MERGE_SHARED));
+        run_seed_case(item, keep);
+      end
+    end
+
+    seed_in_flight();
+    for (int main = 1; main >= 0; main--) begin
+      seed_reset(main == 1);
+    end
+    expect_register(ADDR_MERGE, 32'(MERGE_SHARED));
+    check_counters();
+  endtask
+
   initial begin
     if ($value$plusargs("seed=%d", seed)) begin
       void'($urandom(seed));
@@ -1807,6 +2179,7 @@ module hcm_tb;
       "turns": test_turns();
       "resets": test_resets();
       "regs": test_regs();
+      "seed_keep": test_seed_keep();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/hcm_tb_pkg.sv b/tb/hcm_tb_pkg.sv
index 75bc729..b55f56e 100644
--- a/tb/hcm_tb_pkg.sv
+++ b/tb/hcm_tb_pkg.sv
@@ -892,6 +892,193 @@ package hcm_tb_pkg;
     end
   endfunction
 
+  // ---------------------------------------------------------------------
+  // seed misses for SEED_KEEP
+
+  // Grid of seed cells five apart, so that no two are neighbours and every
+  // cell within four of one keeps its lines inside the phi range
+  localparam int SEED_GRID [5] = '{6, 11, 16, 21, 26};
+
+  function automatic void seed_slots(ref logic [9:0] slots [$]);
+    logic [9:0] swap;
+    int other;
+
+    slots.delete();
+    foreach (SEED_GRID[a]) begin
+      foreach (SEED_GRID[b]) begin
+        slots.push_back(make_cell(SEED_GRID[a], SEED_GRID[b]));
+      end
+    end
+    for (int n = slots.size() - 1; n > 0; n--) begin
+      other = int'($urandom_range(n));
+      swap = slots[n];
+      slots[n] = slots[other];
+      slots[other] = swap;
+    end
+  endfunction
+
+  // Track seeded in (q, p) whose fitted cell is (q + dq, p + dp), graded 0
+  // to 3. With SEED_KEEP at 0, as regs must have it, the seed check drops it.
+  function automatic bit seed_miss_cand(output cand_t value, input hcm_registers regs,
+                                        input int q, input int p, input int dq, input int dp,
+                                        input logic [5:0] mask, input ids_t ids);
+    /* verilator no_inline_task */
+    hcm_fit_t fit;
+    line_t line;
+    int noise [6];
+
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      foreach (noise[k]) begin
+        noise[k] = random_range(-(attempt / 40), attempt / 40);
+      end
+      line = cell_line(q + dq, p + dp);
+      if (!line_cand(value, q, p, line.curv, line.phi0, mask, ids, noise)) begin
+        continue;
+      end
+      fit = fit_candidate(regs, value.cell_address, value.mask, value.stub);
+      if (fit.drop == DROP_SEED && fit.fit_q == longint'(q + dq) && fit.fit_p == longint'(p + dp) &&
+          fit.grade <= 3) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // seed miss on the next slot that takes one, which leaves the list
+  function automatic cand_t seed_miss_on_slot(hcm_registers regs, ref logic [9:0] slots [$],
+                                              input int dq, input int dp, input logic [5:0] mask);
+    /* verilator no_inline_task */
+    cand_t value;
+    logic [9:0] slot;
+
+    while (slots.size() > 0) begin
+      slot = slots.pop_front();
+      if (seed_miss_cand(value, regs, cell_q(slot), cell_p(slot), dq, dp, mask, random_ids())) begin
+        return value;
+      end
+    end
+    $fatal(1, "no seed cell left for a fit %0d,%0d cells away", dq, dp);
+    return value;
+  endfunction
+
+  function automatic hcm_drop_e drop_of(hcm_registers regs, cand_t value);
+    /* verilator no_inline_task */
+    hcm_fit_t fit;
+
+    fit = fit_candidate(regs, value.cell_address, value.mask, value.stub);
+    return fit.drop;
+  endfunction
+
+  // One event around seed misses, with its survivors and counts at SEED_KEEP
+  // 0 and 1 as the interface gives them
+  class seed_case;
+    cand_t list [$];
+    bit    kept_off [$];
+    bit    kept_on [$];
+    int    drop_seed [2] = '{0, 0};
+    int    same_cell [2] = '{0, 0};
+    int    kills [2] = '{0, 0};
+    int    drop_pattern = 0;
+    int    drop_chi2 = 0;
+  endclass
+
+  // Fills an empty case from the grid, with regs at SEED_KEEP 0 for the fits
+  function automatic void build_seed_case(hcm_registers regs, int count, seed_case result);
+    /* verilator no_inline_task */
+    logic [9:0] slots [$];
+    cand_t miss;
+    cand_t clone;
+    cand_t value;
+    int lone_q [4] = '{0, 0, 2, -3};
+    int lone_p [4] = '{2, -2, -2, 1};
+    int q;
+    int p;
+
+    seed_slots(slots);
+
+    // Fitted two cells up in q, then a clone one cell up that shares every
+    // stub. At 1 the two tie and the clone, at the higher address, is killed.
+    miss = seed_miss_on_slot(regs, slots, 2, 0, 6'h3F);
+    clone = clone_of(miss, make_cell(cell_q(miss.cell_address) + 1, cell_p(miss.cell_address)), 6'h3F, 6'h3F);
+    result.list.push_back(miss);
+    result.kept_off.push_back(1'b0);
+    result.kept_on.push_back(1'b1);
+    result.list.push_back(clone);
+    result.kept_off.push_back(1'b1);
+    result.kept_on.push_back(1'b0);
+    result.drop_seed[0]++;
+    result.kills[1]++;
+
+    // fitted two cells down, after a clone one cell down, which kills it at 1
+    miss = seed_miss_on_slot(regs, slots, -2, 0, 6'h3F);
+    clone = clone_of(miss, make_cell(cell_q(miss.cell_address) - 1, cell_p(miss.cell_address)), 6'h3F, 6'h3F);
+    result.list.push_back(clone);
+    result.kept_off.push_back(1'b1);
+    result.kept_on.push_back(1'b1);
+    result.list.push_back(miss);
+    result.kept_off.push_back(1'b0);
+    result.kept_on.push_back(1'b0);
+    result.drop_seed[0]++;
+    result.kills[1]++;
+    if (!passes(regs, result.list[1]) || !passes(regs, result.list[2])) begin
+      $fatal(1, "seed case: a clone one cell from the fit fails the filter");
+    end
+
+    // alone, two cells away in p or on a diagonal, and one three cells away
+    foreach (lone_q[n]) begin
+      miss = seed_miss_on_slot(regs, slots, lone_q[n], lone_p[n],
+                               (n % 2 == 0) ? 6'h3F : MASK_OF_PATTERN[$urandom_range(1, 7)]);
+      result.list.push_back(miss);
+      result.kept_off.push_back(1'b0);
+      result.kept_on.push_back(1'b1);
+      result.drop_seed[0]++;
+    end
+
+    // a miss and then a track on its cell: the first that the filter keeps is stored
+    miss = seed_miss_on_slot(regs, slots, 0, -2, 6'h3F);
+    q = cell_q(miss.cell_address);
+    p = cell_p(miss.cell_address);
+    if (!track_cand(value, regs, q, p, 6'h3F, random_ids(), 0, 5)) begin
+      $fatal(1, "seed case: no track at (%0d,%0d)", q, p);
+    end
+    result.list.push_back(miss);
+    result.kept_off.push_back(1'b0);
+    result.kept_on.push_back(1'b1);
+    result.list.push_back(value);
+    result.kept_off.push_back(1'b1);
+    result.kept_on.push_back(1'b0);
+    result.drop_seed[0]++;
+    result.same_cell[1]++;
+
+    // Misses that the pattern match and the chi-square drop first. The
+    // spoiled phi leaves a residual far above the last threshold.
+    miss = seed_miss_on_slot(regs, slots, 2, 2, 6'h3F);
+    miss.mask = 6'h07;
+    result.list.push_back(miss);
+    result.kept_off.push_back(1'b0);
+    result.kept_on.push_back(1'b0);
+    result.drop_pattern++;
+    miss = spoil(seed_miss_on_slot(regs, slots, -2, -2, 6'h3F));
+    if (drop_of(regs, miss) != DROP_CHI2) begin
+      $fatal(1, "seed case: a spoiled miss passes the chi-square");
+    end
+    result.list.push_back(miss);
+    result.kept_off.push_back(1'b0);
+    result.kept_on.push_back(1'b0);
+    result.drop_chi2++;
+
+    // tracks in their own cells up to a full event
+    while (result.list.size() < count && slots.size() > 0) begin
+      q = cell_q(slots[0]);
+      p = cell_p(slots.pop_front());
+      if (track_cand(value, regs, q, p, 6'h3F, random_ids(), 0, 5)) begin
+        result.list.push_back(value);
+        result.kept_off.push_back(1'b1);
+        result.kept_on.push_back(1'b1);
+      end
+    end
+  endfunction
+
   // ---------------------------------------------------------------------
   // cycle plan of a merge
 
