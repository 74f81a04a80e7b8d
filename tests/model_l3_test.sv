// SEED_KEEP, its write window by lane count and the revision byte in the reference model of hcm_l3
module model_l3_test;

  import hcm_model_pkg::*;
  import hcm_model_test_pkg::*;

  hcm_model model;
  hcm_registers regs;
  hcm_fit_t fit;
  logic [197:0] track;
  int id [6];
  int zero [6] = '{0, 0, 0, 0, 0, 0};

  // A SEED_KEEP write from 0 to 1 with one candidate in its own event,
  // distance cycles before the write, or after it when distance is negative.
  // The candidate is seeded two cells from its fit. Returns whether the
  // event came out uncertain.
  function automatic bit candidate_near_write(int lanes, int distance, output int survivors, output int dropped);
    hcm_model local_model;
    hcm_expected_t local_words [$];
    bit uncertain;

    local_model = new(lanes);
    step(local_model);
    idle(local_model, 20);
    if (distance >= 0) begin
      step(local_model, 1'b1, cell_of(12, 12), 6'h3F, track);
      idle(local_model, distance - 1);
      local_model.write_register(8'h02, 32'h0000_0102);
    end else begin
      local_model.write_register(8'h02, 32'h0000_0102);
      idle(local_model, -distance);
      step(local_model, 1'b1, cell_of(12, 12), 6'h3F, track);
    end
    close_window(local_model);
    drain(local_model, local_words);
    uncertain = local_words.size() > 0 && local_words[0].uncertain;
    survivors = local_words.size() - 1;
    dropped = local_model.counter(CNT_DROP_SEED);
    return uncertain;
  endfunction

  // Both edges of the write window at one lane count
  function automatic void check_window(int lanes);
    int old_before = seed_old_before(lanes);
    int new_before = seed_new_before(lanes);
    int survivors;
    int dropped;
    string where = $sformatf(" at %0d lanes", lanes);

    check(!candidate_near_write(lanes, old_before, survivors, dropped), {"candidate on the old edge certain", where});
    check_value(survivors, 0, {"candidate on the old edge dropped", where});
    check_value(dropped, 1, {"candidate on the old edge counted", where});
    check(candidate_near_write(lanes, old_before - 1, survivors, dropped), {"candidate inside the window open", where});
    check(candidate_near_write(lanes, new_before, survivors, dropped), {"candidate on the new edge open", where});
    check(!candidate_near_write(lanes, -1, survivors, dropped), {"candidate after the write certain", where});
    check_value(survivors, 1, {"candidate after the write kept", where});
    check_value(dropped, 0, {"candidate after the write not counted", where});
  endfunction

  initial begin
    model = new(3);
    regs = model.regs;

    // Revision 1 in CONFIG, which ignores writes
    check_value(model.read_register(8'h01), 32'h0102_1803, "CONFIG at 3 lanes");
    begin
      automatic hcm_model two = new(2);
      check_value(two.read_register(8'h01), 32'h0103_1002, "CONFIG at 2 lanes");
    end
    model.write_register(8'h01, 32'hFFFF_FFFF);
    check_value(model.read_register(8'h01), 32'h0102_1803, "write to CONFIG ignored");

    // Edges of the write window: the filter reads SEED_KEEP at t + 10 at
    // 3 lanes and t + 12 at 2, which gives 23 and 14, and 25 and 16
    check_value(seed_read_cycle(3), 10, "SEED_KEEP read at 3 lanes");
    check_value(seed_old_before(3), 23, "old edge at 3 lanes");
    check_value(seed_new_before(3), 14, "new edge at 3 lanes");
    check_value(seed_read_cycle(2), 12, "SEED_KEEP read at 2 lanes");
    check_value(seed_old_before(2), 25, "old edge at 2 lanes");
    check_value(seed_new_before(2), 16, "new edge at 2 lanes");

    // MERGE holds bits 2:0 and 8, and rst_n clears SEED_KEEP
    check_value(model.read_register(8'h02), 2, "MERGE reset value");
    model.write_register(8'h02, 32'hFFFF_FFFF);
    check_value(model.read_register(8'h02), 32'h107, "MERGE keeps bits 2:0 and 8");
    check_value(regs.merge_shared, 7, "threshold from bits 2:0");
    check(regs.seed_keep, "SEED_KEEP from bit 8");
    model.write_register(8'h02, 32'hFFFF_FEFF);
    check_value(model.read_register(8'h02), 32'h7, "bit 8 clear");
    check(!regs.seed_keep, "SEED_KEEP clear");
    model.write_register(8'h02, 32'h0000_0100);
    check_value(model.read_register(8'h02), 32'h100, "bit 8 alone");
    model.reset();
    check_value(model.read_register(8'h02), 2, "reset clears SEED_KEEP");

    // The fit of (10,12) seeded two cells away: dropped at 0, kept at 1
    ids_from(8'h40, id);
    track = track_stubs(curv_of(10), phi0_of(12), zero, id);
    fit = fit_candidate(regs, cell_of(12, 12), 6'h3F, track);
    check_value(fit.drop, DROP_SEED, "seed two cells away dropped at 0");
    model.write_register(8'h02, 32'h0000_0102);
    fit = fit_candidate(regs, cell_of(12, 12), 6'h3F, track);
    check_value(fit.drop, DROP_NONE, "seed two cells away kept at 1");

    // A model at each lane count opens the window at its own edges
    check_window(3);
    check_window(2);

    finish("model_l3_test");
    $finish;
  end

endmodule
