// Register image and candidate fit of the reference model
module model_fit_test #(
  parameter bit [7:0] REVISION = 8'h00
);

  import hcm_defaults_pkg::*;
  import hcm_model_pkg::*;
  import hcm_model_test_pkg::*;

  hcm_model model;
  hcm_registers regs;
  hcm_fit_t fit;
  int offset [6];
  int id [6];
  int zero [6] = '{0, 0, 0, 0, 0, 0};
  // MERGE[8] and the revision byte exist from hcm_fix on
  localparam bit [31:0] MERGE_BITS = (REVISION == 8'h00) ? 32'h007 : 32'h107;

  bit [7:0] unmapped [14] = '{8'h04, 8'h07, 8'h13, 8'h1F, 8'h28, 8'h2F, 8'h3F, 8'h46, 8'h47, 8'h7E, 8'h86, 8'hBF,
                              8'hC0, 8'hFF};

  initial begin
    model = new(3);
    regs = model.regs;

    // Constant and configuration registers
    check_value(model.read_register(8'h00), 32'h48434D31, "ID");
    check_value(model.read_register(8'h01), {REVISION, 24'h02_1803}, "CONFIG at 3 lanes");
    check_value(model.read_register(8'h02), 2, "MERGE reset value");
    check_value(model.read_register(8'h03), 0, "STATUS before the first frame");
    begin
      automatic hcm_model two = new(2);
      automatic hcm_model six = new(6);
      check_value(two.read_register(8'h01), {REVISION, 24'h03_1002}, "CONFIG at 2 lanes");
      check_value(six.read_register(8'h01), {REVISION, 24'h02_1806}, "CONFIG at 6 lanes");
    end

    // Defaults read back
    for (int i = 0; i < 8; i++) begin
      check_value(model.read_register(8'h20 + 8'(i)), PATTERN_MASK[i], $sformatf("PATTERN[%0d] default", i));
      for (int k = 0; k < 6; k++) begin
        check_value(model.read_register(8'h40 + 8'(8 * i + k)), {COEF_P[i][k], COEF_Q[i][k]},
                    $sformatf("COEF[%0d][%0d] default", i, k));
        check_value(model.read_register(8'h80 + 8'(8 * i + k)), WEIGHT[i][k], $sformatf("WEIGHT[%0d][%0d] default", i, k));
      end
    end
    for (int j = 0; j < 15; j++) begin
      check_value(model.read_register(8'h30 + 8'(j)), THRESHOLD[j], $sformatf("THRESHOLD[%0d] default", j));
    end
    check_value(model.read_register(8'h30), 8, "THRESHOLD[0] is 8");
    check_value(model.read_register(8'h41), 32'h07CE_FD71, "COEF[0][1] halves");

    // Field widths and read-only or unmapped addresses
    model.write_register(8'h02, 32'hFFFF_FFFD);
    check_value(model.read_register(8'h02), 32'hFFFF_FFFD & MERGE_BITS, "MERGE keeps its bits");
    model.write_register(8'h02, 32'd2);
    model.write_register(8'h27, 32'hFFFF_FFEA);
    check_value(model.read_register(8'h27), 6'h2A, "PATTERN keeps bits 5:0");
    model.write_register(8'h3E, 32'hABCD_EF12);
    check_value(model.read_register(8'h3E), 24'hCDEF12, "THRESHOLD keeps bits 23:0");
    model.write_register(8'h7D, 32'h8001_7FFF);
    check_value(model.read_register(8'h7D), 32'h8001_7FFF, "COEF[7][5] both halves");
    check_value(regs.coef_p[7][5], -32767, "COEF_P is signed");
    model.write_register(8'hBD, 32'h1234_5678);
    check_value(model.read_register(8'hBD), 32'h5678, "WEIGHT keeps bits 15:0");
    model.write_register(8'h00, 32'h0);
    model.write_register(8'h01, 32'h0);
    model.write_register(8'h03, 32'hFFFF_FFFF);
    check_value(model.read_register(8'h00), 32'h48434D31, "write to ID ignored");
    check_value(model.read_register(8'h01), {REVISION, 24'h02_1803}, "write to CONFIG ignored");
    check_value(model.read_register(8'h03), 0, "write to STATUS ignored");
    foreach (unmapped[n]) begin
      model.write_register(unmapped[n], 32'hFFFF_FFFF);
      check_value(model.read_register(unmapped[n]), 0, $sformatf("unmapped 0x%02h reads 0", unmapped[n]));
    end
    check_value(model.read_register(8'h46), 0, "COEF slot 6 unmapped");
    check_value(model.read_register(8'h45), {COEF_P[0][5], COEF_Q[0][5]}, "COEF[0][5] unchanged by unmapped writes");
    model.reset();
    check_value(model.read_register(8'h27), PATTERN_MASK[7], "reset restores PATTERN");
    check_value(model.read_register(8'h7D), {COEF_P[7][5], COEF_Q[7][5]}, "reset restores COEF");

    // Straight track in the middle of cell (4, 7), figures from a separate calculation of the fit
    ids_from(8'h10, id);
    offset = '{3, -4, 0, 0, -4, 2};
    fit = fit_candidate(regs, cell_of(4, 7), 6'h3F, track_stubs(curv_of(4), phi0_of(7), offset, id));
    check_value(fit.drop, DROP_NONE, "track (4,7) kept");
    check_value(fit.pattern, 0, "track (4,7) pattern");
    check_value(fit.curv, -2946, "track (4,7) curvature");
    check_value(fit.phi0, 1918, "track (4,7) phi0");
    check_value(fit.chi2, 16, "track (4,7) chi-square");
    check_value(fit.grade, 1, "track (4,7) grade");
    check_value(fit.fit_q, 4, "track (4,7) fitted q");
    check_value(fit.fit_p, 7, "track (4,7) fitted p");
    check_value(fit.ids, 48'h15_14_13_12_11_10, "track (4,7) identifiers");

    // Four-layer pattern, absent layers give zero identifiers
    offset = '{2, -3, 4, -1, 4, -4};
    fit = fit_candidate(regs, cell_of(10, 13), 6'h0F, track_stubs(curv_of(10), phi0_of(12), offset, id));
    check_value(fit.drop, DROP_NONE, "four layers kept");
    check_value(fit.pattern, 7, "four layers pattern");
    check_value(fit.curv, -1415, "four layers curvature");
    check_value(fit.phi0, 3200, "four layers phi0");
    check_value(fit.chi2, 16, "four layers chi-square");
    check_value(fit.grade, 1, "four layers grade");
    check_value(fit.ids, 48'h00_00_13_12_11_10, "four layers identifiers");

    // Grade edges: 103 grades 12, 113 grades 14, 130 is above the last threshold
    offset = '{0, 0, 0, 21, 0, 0};
    fit = fit_candidate(regs, cell_of(10, 12), 6'h3F, track_stubs(curv_of(10), phi0_of(12), offset, id));
    check_value(fit.chi2, 103, "chi-square 103");
    check_value(fit.grade, 12, "chi-square 103 grades 12");
    offset = '{0, 0, 0, 22, 0, 0};
    fit = fit_candidate(regs, cell_of(10, 12), 6'h3F, track_stubs(curv_of(10), phi0_of(12), offset, id));
    check_value(fit.chi2, 113, "chi-square 113");
    check_value(fit.grade, 14, "chi-square 113 grades 14");
    offset = '{0, 0, 0, 24, 0, 0};
    fit = fit_candidate(regs, cell_of(10, 12), 6'h3F, track_stubs(curv_of(10), phi0_of(12), offset, id));
    check_value(fit.chi2, 130, "chi-square 130");
    check_value(fit.drop, DROP_CHI2, "chi-square 130 dropped");
    model.write_register(8'h3E, 32'd130);
    fit = fit_candidate(regs, cell_of(10, 12), 6'h3F, track_stubs(curv_of(10), phi0_of(12), offset, id));
    check_value(fit.drop, DROP_NONE, "chi-square 130 kept when the last threshold is 130");
    check_value(fit.grade, 14, "chi-square 130 grades 14");
    model.reset();

    // Residual limited to 2047
    offset = '{0, 0, 0, 4000, 0, 0};
    fit = fit_candidate(regs, cell_of(10, 12), 6'h3F, track_stubs(curv_of(10), phi0_of(12), offset, id));
    check_value(fit.chi2, 1622131, "chi-square with a limited residual");
    check_value(fit.drop, DROP_CHI2, "far stub dropped");

    // Seed check one cell and two cells away
    fit = fit_candidate(regs, cell_of(11, 13), 6'h3F, track_stubs(curv_of(10), phi0_of(12), zero, id));
    check_value(fit.drop, DROP_NONE, "seed one cell away in both coordinates");
    fit = fit_candidate(regs, cell_of(12, 12), 6'h3F, track_stubs(curv_of(10), phi0_of(12), zero, id));
    check_value(fit.drop, DROP_SEED, "seed two cells away in q");
    fit = fit_candidate(regs, cell_of(10, 14), 6'h3F, track_stubs(curv_of(10), phi0_of(12), zero, id));
    check_value(fit.drop, DROP_SEED, "seed two cells away in p");
    fit = fit_candidate(regs, cell_of(8, 12), 6'h3F, track_stubs(curv_of(10), phi0_of(12), zero, id));
    check_value(fit.drop, DROP_SEED, "seed two cells below in q");

    // Pattern match and drop priority
    fit = fit_candidate(regs, cell_of(10, 12), 6'h07, track_stubs(curv_of(10), phi0_of(12), zero, id));
    check_value(fit.drop, DROP_PATTERN, "mask 0x07 has no pattern");
    fit = fit_candidate(regs, cell_of(10, 12), 6'h2F, track_stubs(curv_of(10), phi0_of(12), zero, id));
    check_value(fit.pattern, 5, "mask 0x2F is pattern 5");
    offset = '{0, 0, 0, 4000, 0, 0};
    fit = fit_candidate(regs, cell_of(20, 30), 6'h3F, track_stubs(curv_of(10), phi0_of(12), offset, id));
    check_value(fit.drop, DROP_CHI2, "chi-square drop before seed drop");
    model.write_register(8'h25, 32'h3F);
    fit = fit_candidate(regs, cell_of(10, 12), 6'h3F, track_stubs(curv_of(10), phi0_of(12), zero, id));
    check_value(fit.pattern, 0, "lowest matching pattern wins");
    model.write_register(8'h20, 32'h3E);
    fit = fit_candidate(regs, cell_of(10, 12), 6'h3F, track_stubs(curv_of(10), phi0_of(12), zero, id));
    check_value(fit.pattern, 5, "pattern 5 after PATTERN[0] is rewritten");
    model.reset();

    finish("model_fit_test");
    $finish;
  end

endmodule
