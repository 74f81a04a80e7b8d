// SEED_KEEP and the revision byte in the reference model of hcm_fix
module model_fix_test;

  import hcm_model_pkg::*;
  import hcm_model_test_pkg::*;

  hcm_model model;
  hcm_registers regs;
  hcm_fit_t fit;
  hcm_fit_t kept;
  hcm_expected_t words [$];
  hcm_expected_t expected;
  logic [9:0] expected_cells [$];
  logic [197:0] track;
  int id [6];
  int zero [6] = '{0, 0, 0, 0, 0, 0};
  int write_cycle;

  // A SEED_KEEP write from 0 to 1 with one candidate in its own event,
  // distance cycles before the write, or after it when distance is negative.
  // Returns whether the event came out uncertain.
  function automatic bit candidate_near_write(int distance, output int survivors, output int dropped);
    hcm_model local_model;
    hcm_expected_t local_words [$];
    bit uncertain;

    local_model = new(2);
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

  initial begin
    model = new(2);
    regs = model.regs;

    // Revision in CONFIG, which ignores writes
    check_value(model.read_register(8'h01), 32'h0103_1002, "CONFIG at 2 lanes");
    begin
      automatic hcm_model three = new(3);
      automatic hcm_model six = new(6);
      check_value(three.read_register(8'h01), 32'h0102_1803, "CONFIG at 3 lanes");
      check_value(six.read_register(8'h01), 32'h0102_1806, "CONFIG at 6 lanes");
    end
    model.write_register(8'h01, 32'hFFFF_FFFF);
    check_value(model.read_register(8'h01), 32'h0103_1002, "write to CONFIG ignored");

    // MERGE holds bits 2:0 and 8, and rst_n clears SEED_KEEP
    check_value(model.read_register(8'h02), 2, "MERGE reset value");
    model.write_register(8'h02, 32'hFFFF_FFFF);
    check_value(model.read_register(8'h02), 32'h107, "MERGE keeps bits 2:0 and 8");
    check_value(regs.merge_shared, 7, "threshold from bits 2:0");
    check(regs.seed_keep, "SEED_KEEP from bit 8");
    model.write_register(8'h02, 32'hFFFF_FEFF);
    check_value(model.read_register(8'h02), 32'h7, "bit 8 clear");
    model.write_register(8'h02, 32'h0000_0100);
    check_value(model.read_register(8'h02), 32'h100, "bit 8 alone");
    model.reset();
    check_value(model.read_register(8'h02), 2, "reset clears SEED_KEEP");

    // The fit of (10,12) seeded two cells away: dropped at 0, kept at 1 with
    // the grade that it has in its own cell
    ids_from(8'h40, id);
    track = track_stubs(curv_of(10), phi0_of(12), zero, id);
    kept = fit_candidate(regs, cell_of(10, 12), 6'h3F, track);
    fit = fit_candidate(regs, cell_of(12, 12), 6'h3F, track);
    check_value(fit.drop, DROP_SEED, "seed two cells away dropped at 0");
    model.write_register(8'h02, 32'h0000_0102);
    fit = fit_candidate(regs, cell_of(12, 12), 6'h3F, track);
    check_value(fit.drop, DROP_NONE, "seed two cells away kept at 1");
    check_value(fit.grade, kept.grade, "grade at 1 as in its own cell");
    check_value(fit.pattern, kept.pattern, "pattern at 1 as in its own cell");
    fit = fit_candidate(regs, cell_of(10, 20), 6'h3F, track);
    check_value(fit.drop, DROP_NONE, "seed eight cells away kept at 1");
    fit = fit_candidate(regs, cell_of(12, 12), 6'h07, track);
    check_value(fit.drop, DROP_PATTERN, "pattern drop at 1");
    track[33 * 3 +: 13] = track[33 * 3 +: 13] ^ 13'h0800;
    fit = fit_candidate(regs, cell_of(12, 12), 6'h3F, track);
    check_value(fit.drop, DROP_CHI2, "chi-square drop at 1");
    track = track_stubs(curv_of(10), phi0_of(12), zero, id);

    // In a stream: stored, merged and not counted at 1, dropped and counted at 0
    model.reset();
    model.write_register(8'h02, 32'h0000_0102);
    step(model, 1'b1, cell_of(8, 12), 6'h3F, track);
    idle(model, 2);
    step(model, 1'b1, cell_of(9, 12), 6'h3F, track);
    close_window(model);
    model.write_register(8'h02, 32'h0000_0002);
    step(model, 1'b1, cell_of(8, 12), 6'h3F, track);
    idle(model, 2);
    step(model, 1'b1, cell_of(9, 12), 6'h3F, track);
    close_window(model);
    drain(model, words);
    expected_cells = '{cell_of(8, 12)};
    check_event(words, 0, expected_cells, 1'b0, "at 1 the miss kills its clone");
    expected_cells = '{cell_of(9, 12)};
    check_event(words, 2, expected_cells, 1'b1, "at 0 the clone survives alone");
    check_value(model.counter(CNT_DROP_SEED), 1, "drop_seed counts only at 0");
    check_value(model.counter(CNT_KILL), 1, "one kill at 1");

    // Write window: a candidate SEED_OLD_BEFORE cycles before the write keeps
    // the old value, one a cycle later is open, and one after the write
    // takes the new value
    begin
      automatic int survivors;
      automatic int dropped;
      check(!candidate_near_write(SEED_OLD_BEFORE, survivors, dropped), "candidate on the old edge certain");
      check_value(survivors, 0, "candidate on the old edge dropped");
      check_value(dropped, 1, "candidate on the old edge counted");
      check(candidate_near_write(SEED_OLD_BEFORE - 1, survivors, dropped), "candidate inside the window open");
      check(candidate_near_write(SEED_NEW_BEFORE, survivors, dropped), "candidate before the model hears of the write open");
      check(!candidate_near_write(-1, survivors, dropped), "candidate after the write certain");
      check_value(survivors, 1, "candidate after the write kept");
      check_value(dropped, 0, "candidate after the write not counted");
    end

    finish("model_fix_test");
    $finish;
  end

endmodule
