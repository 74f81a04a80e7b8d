// Chi-square filter between the input stage and the bank writer.
// We match the mask to the first equal pattern, sum coefficient times phi over the stubs into
// curvature and phi0, and then sum the weighted squared residuals, which are graded against the
// thresholds while the fitted cell is checked against the seed cell. LANES stubs go through per
// cycle, so a pass takes 6 / LANES cycles, and the candidate's own fields wait in slot registers
// that move once per candidate spacing. Each stage of the lanes and sums is clocked only in the
// cycles that the live line gives its pass.
module hcm_filter #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic         acc_parity,
  input  logic [9:0]   acc_cell,
  input  logic [5:0]   acc_mask,
  input  logic [197:0] acc_stub,
  input  logic         win_start,
  input  logic         win_parity,
  input  logic [47:0]  pattern_mask,
  input  logic [767:0] coef_q,
  input  logic [767:0] coef_p,
  input  logic [767:0] weight,
  input  logic [359:0] threshold,
  input  logic         seed_keep,
  output logic         fit_valid,
  output logic         fit_parity,
  output logic [9:0]   fit_cell,
  output logic [2:0]   fit_pattern,
  output logic [3:0]   fit_grade,
  output logic [5:0]   fit_mask,
  output logic [47:0]  fit_ids,
  output logic         fit_win_start,
  output logic         fit_win_parity,
  output logic         cnt_drop_pattern,
  output logic         cnt_drop_chi2,
  output logic         cnt_drop_seed
);

  localparam int GROUPS = 6 / LANES;
  localparam int SPACING = (LANES == 2) ? 3 : 2;

  // live[n] marks a candidate n cycles after it was accepted, which is the cycle after the pins.
  // The last first-pass sum and the first second-pass operands are formed in cycle GROUPS+1, the
  // seed check in GROUPS+2, the first weights are selected in GROUPS+3 and the first weighted
  // squares summed in GROUPS+5, the grade in 2*GROUPS+5, and the outputs are valid in DEPTH.
  localparam int SUM_CYCLE = GROUPS + 1;
  localparam int PASS2_CYCLE = GROUPS + 1;
  localparam int SEED_CYCLE = GROUPS + 2;
  localparam int WEIGHT_CYCLE = GROUPS + 3;
  localparam int CHI_FIRST = GROUPS + 5;
  localparam int GRADE_CYCLE = 2 * GROUPS + 5;
  localparam int DEPTH = 2 * GROUPS + 6;

  // Each lane stage loads in the GROUPS cycles of its pass, starting at these. The first-pass
  // partial sums load in the GROUPS-1 cycles from cycle 2, and the last one is added in SUM_CYCLE.
  localparam int OPERAND_CYCLE = 0;
  localparam int PRODUCT_CYCLE = 1;
  localparam int PARTIAL_CYCLE = 2;
  localparam int RESIDUAL_CYCLE = PASS2_CYCLE + 1;
  localparam int WEIGHTED_CYCLE = WEIGHT_CYCLE + 1;

  // slots read by each step
  localparam int GEOMETRY_SLOT = GROUPS / SPACING;
  localparam int SEED_SLOT = (GROUPS + 1) / SPACING;
  localparam int LAST_SLOT = (2 * GROUPS + 4) / SPACING;

  // pattern match, first hit wins
  logic [7:0] pattern_first;
  logic [2:0] pattern_index;
  logic       pattern_hit;

  always_comb begin
    pattern_first = '0;
    pattern_index = '0;
    for (int i = 7; i >= 0; i--) begin
      if (pattern_mask[6*i +: 6] == acc_mask) begin
        pattern_first = 8'b1 << i;
        pattern_index = 3'(i);
      end
    end
  end

  assign pattern_hit = |pattern_first;

  // candidate progress
  logic [DEPTH-1:0] live;

  assign live[0] = acc_valid & pattern_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live[DEPTH-1:1] <= '0;
    end else begin
      live[DEPTH-1:1] <= live[DEPTH-2:0];
    end
  end

  // window marker, delayed exactly as the candidates
  logic [DEPTH:1] marker_start;
  logic [DEPTH:1] marker_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_start <= '0;
      marker_parity <= '0;
    end else begin
      marker_start <= {marker_start[DEPTH-1:1], win_start};
      marker_parity <= {marker_parity[DEPTH-1:1], win_parity};
    end
  end

  assign fit_win_start = marker_start[DEPTH];
  assign fit_win_parity = marker_parity[DEPTH];

  // stub fields and identifiers of absent layers cleared
  logic [11:0] acc_radius [6];
  logic [12:0] acc_phi [6];
  logic [47:0] acc_ids;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      acc_ids[8*k +: 8] = acc_stub[33*k+25 +: 8] & {8{acc_mask[k]}};
      acc_radius[k] = acc_stub[33*k+13 +: 12];
      acc_phi[k] = acc_stub[33*k +: 13] & {13{acc_mask[k]}};
    end
  end

  // candidate slots
  logic        slot_parity [LAST_SLOT+1];
  logic [9:0]  slot_cell [LAST_SLOT+1];
  logic [5:0]  slot_mask [LAST_SLOT+1];
  logic [2:0]  slot_pattern [LAST_SLOT+1];
  logic [47:0] slot_ids [LAST_SLOT+1];
  logic [11:0] slot_radius [GEOMETRY_SLOT+1][6];
  logic [12:0] slot_phi [GEOMETRY_SLOT+1][6];
  logic        slot_clk [LAST_SLOT+1];

  // Slot j is loaded j * SPACING cycles after the accept. Accepted candidates are at least SPACING
  // cycles apart, so no slot is overwritten before the next slot has taken its candidate.
  for (genvar j = 0; j <= LAST_SLOT; j++) begin : gen_slot
    logic        held_parity;
    logic [9:0]  held_cell;
    logic [5:0]  held_mask;
    logic [2:0]  held_pattern;
    logic [47:0] held_ids;

    hcm_clock_gate slot_gate (
      .clk        (clk),
      .enable     (live[j*SPACING]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk[j])
    );

    if (j == 0) begin : gen_load
      logic [11:0] held_radius [6];
      logic [12:0] held_phi [6];

      always_ff @(posedge slot_clk[j]) begin
        held_parity <= acc_parity;
        held_cell <= acc_cell;
        held_mask <= acc_mask;
        held_pattern <= pattern_index;
        held_ids <= acc_ids;
        held_radius <= acc_radius;
        held_phi <= acc_phi;
      end

      assign slot_radius[j] = held_radius;
      assign slot_phi[j] = held_phi;
    end else begin : gen_shift
      always_ff @(posedge slot_clk[j]) begin
        held_parity <= slot_parity[j-1];
        held_cell <= slot_cell[j-1];
        held_mask <= slot_mask[j-1];
        held_pattern <= slot_pattern[j-1];
        held_ids <= slot_ids[j-1];
      end

      if (j <= GEOMETRY_SLOT) begin : gen_geometry
        logic [11:0] held_radius [6];
        logic [12:0] held_phi [6];

        always_ff @(posedge slot_clk[j]) begin
          held_radius <= slot_radius[j-1];
          held_phi <= slot_phi[j-1];
        end

        assign slot_radius[j] = held_radius;
        assign slot_phi[j] = held_phi;
      end
    end

    assign slot_parity[j] = held_parity;
    assign slot_cell[j] = held_cell;
    assign slot_mask[j] = held_mask;
    assign slot_pattern[j] = held_pattern;
    assign slot_ids[j] = held_ids;
  end

  // group of each pass, one-hot
  logic [GROUPS-1:0] pass1_group;
  logic [GROUPS-1:0] pass2_group;
  logic [GROUPS-1:0] weight_group;

  if (GROUPS == 1) begin : gen_single_group
    assign pass1_group = 1'b1;
    assign pass2_group = 1'b1;
    assign weight_group = 1'b1;
  end else begin : gen_groups
    // group 0 of the first pass is the default, so the accept decision stays off this path
    assign pass1_group[0] = ~|live[GROUPS-1:1];
    assign pass1_group[GROUPS-1:1] = live[GROUPS-1:1];
    assign pass2_group = live[PASS2_CYCLE+GROUPS-1:PASS2_CYCLE];
    assign weight_group = live[WEIGHT_CYCLE+GROUPS-1:WEIGHT_CYCLE];
  end

  // coefficient select of the first pass, shared by the lanes
  // A new candidate brings its pattern straight from the match, later groups take it from slot 0.
  logic [7:0]          slot_pattern_select;
  logic [GROUPS*8-1:0] pass1_select;

  always_comb begin
    slot_pattern_select = 8'b1 << slot_pattern[0];
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < 8; i++) begin
        if (g == 0) begin
          pass1_select[8*g+i] = pass1_group[g] & pattern_first[i];
        end else begin
          pass1_select[8*g+i] = pass1_group[g] & slot_pattern_select[i];
        end
      end
    end
  end

  // Pattern and mask for the weights, which are selected while the residuals are squared. The
  // candidate's slot moves on during the second pass, so they are held here for the whole pass.
  logic [2:0] weight_pattern;
  logic [5:0] weight_mask;
  logic       weight_clk;

  hcm_clock_gate weight_gate (
    .clk        (clk),
    .enable     (live[SEED_CYCLE]),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_pattern <= slot_pattern[SEED_SLOT];
    weight_mask <= slot_mask[SEED_SLOT];
  end

  // lanes
  logic signed [28:0] product_q [LANES];
  logic signed [28:0] product_p [LANES];
  logic [21:0]        weighted_square [LANES];
  logic signed [23:0] curvature;
  logic signed [19:0] phi0;
  logic               operand_enable;
  logic               product_enable;
  logic               pass2_enable;
  logic               residual_enable;
  logic               square_enable;
  logic               weighted_enable;

  // stage enables
  assign operand_enable = |live[OPERAND_CYCLE +: GROUPS];
  assign product_enable = |live[PRODUCT_CYCLE +: GROUPS];
  assign pass2_enable = |live[PASS2_CYCLE +: GROUPS];
  assign residual_enable = |live[RESIDUAL_CYCLE +: GROUPS];
  assign square_enable = |live[WEIGHT_CYCLE +: GROUPS];
  assign weighted_enable = |live[WEIGHTED_CYCLE +: GROUPS];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [GROUPS*8*16-1:0] coef_q_set;
    logic [GROUPS*8*16-1:0] coef_p_set;
    logic [GROUPS*8*16-1:0] weight_set;
    logic [GROUPS*8-1:0]    weight_select;
    logic [12:0]            pass1_phi;
    logic [11:0]            pass2_radius;
    logic [12:0]            pass2_phi;

    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 8; i++) begin
          coef_q_set[16*(8*g+i) +: 16] = coef_q[16*(6*i+l+g*LANES) +: 16];
          coef_p_set[16*(8*g+i) +: 16] = coef_p[16*(6*i+l+g*LANES) +: 16];
          weight_set[16*(8*g+i) +: 16] = weight[16*(6*i+l+g*LANES) +: 16];
        end
      end
    end

    // weight of a present layer only, so an absent one adds nothing
    always_comb begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int i = 0; i < 8; i++) begin
          weight_select[8*g+i] = weight_group[g] & weight_mask[l+g*LANES] & (weight_pattern == 3'(i));
        end
      end
    end

    // stub of the first pass, straight from the input stage for group 0
    always_comb begin
      pass1_phi = acc_phi[l] & {13{pass1_group[0]}};
      for (int g = 1; g < GROUPS; g++) begin
        pass1_phi = pass1_phi | (slot_phi[0][l+g*LANES] & {13{pass1_group[g]}});
      end
    end

    // stub of the second pass
    always_comb begin
      pass2_radius = '0;
      pass2_phi = '0;
      for (int g = 0; g < GROUPS; g++) begin
        pass2_radius = pass2_radius | (slot_radius[GEOMETRY_SLOT][l+g*LANES] & {12{pass2_group[g]}});
        pass2_phi = pass2_phi | (slot_phi[GEOMETRY_SLOT][l+g*LANES] & {13{pass2_group[g]}});
      end
    end

    hcm_filter_lane #(
      .GROUPS(GROUPS)
    ) lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .operand_enable (operand_enable),
      .product_enable (product_enable),
      .pass2_enable   (pass2_enable),
      .residual_enable(residual_enable),
      .square_enable  (square_enable),
      .weighted_enable(weighted_enable),
      .coef_q_set     (coef_q_set),
      .coef_p_set     (coef_p_set),
      .weight_set     (weight_set),
      .pass1_select   (pass1_select),
      .pass1_phi      (pass1_phi),
      .pass2_radius   (pass2_radius),
      .pass2_phi      (pass2_phi),
      .weight_select  (weight_select),
      .curvature      (curvature),
      .phi0           (phi0),
      .product_q      (product_q[l]),
      .product_p      (product_p[l]),
      .weighted_square(weighted_square[l])
    );
  end

  // sums over lanes and groups, one adder for the running and the final sum
  logic signed [31:0] sum_q;
  logic signed [31:0] sum_p;
  logic [24:0]        sum_square;
  logic signed [31:0] partial_q;
  logic signed [31:0] partial_p;
  logic [24:0]        chi_square;
  logic               pass1_restart;
  logic               pass2_restart;

  assign pass1_restart = live[PARTIAL_CYCLE];
  assign pass2_restart = live[CHI_FIRST];

  always_comb begin
    sum_q = pass1_restart ? 32'sd0 : partial_q;
    sum_p = pass1_restart ? 32'sd0 : partial_p;
    sum_square = pass2_restart ? 25'd0 : chi_square;
    for (int l = 0; l < LANES; l++) begin
      sum_q = sum_q + 32'(product_q[l]);
      sum_p = sum_p + 32'(product_p[l]);
      sum_square = sum_square + 25'(weighted_square[l]);
    end
  end

  if (GROUPS == 1) begin : gen_no_partial
    assign partial_q = '0;
    assign partial_p = '0;
  end else begin : gen_partial
    logic partial_clk;

    hcm_clock_gate partial_gate (
      .clk        (clk),
      .enable     (|live[PARTIAL_CYCLE +: GROUPS-1]),
      .test_enable(scan_en),
      .gated_clk  (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      partial_q <= sum_q;
      partial_p <= sum_p;
    end
  end

  // The chi-square holds after its last term until the grade is taken.
  logic chi_clk;

  hcm_clock_gate chi_gate (
    .clk        (clk),
    .enable     (|live[CHI_FIRST +: GROUPS]),
    .test_enable(scan_en),
    .gated_clk  (chi_clk)
  );

  always_ff @(posedge chi_clk) begin
    chi_square <= sum_square;
  end

  // fit result is held for the second pass
  logic sum_clk;

  hcm_clock_gate sum_gate (
    .clk        (clk),
    .enable     (live[SUM_CYCLE]),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    curvature <= 24'(sum_q >>> 8);
    phi0 <= 20'(sum_p >>> 12);
  end

  // seed check, fitted cell within one of the seed cell
  logic signed [16:0] seed_distance_q;
  logic signed [12:0] seed_distance_p;
  logic               seed_miss_q;
  logic               seed_miss_p;
  logic               seed_miss;
  logic [GRADE_CYCLE:SEED_CYCLE+1] seed_line;

  assign seed_distance_q = 17'($signed(curvature[23:8])) + 17'sd16 - $signed({12'd0, slot_cell[SEED_SLOT][9:5]});
  assign seed_distance_p = 13'($signed(phi0[19:8])) - $signed({8'd0, slot_cell[SEED_SLOT][4:0]});
  assign seed_miss_q = (seed_distance_q > 17'sd1) | (seed_distance_q < -17'sd1);
  assign seed_miss_p = (seed_distance_p > 13'sd1) | (seed_distance_p < -13'sd1);
  assign seed_miss = seed_miss_q | seed_miss_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_line <= '0;
    end else begin
      seed_line <= {seed_line[GRADE_CYCLE-1:SEED_CYCLE+1], seed_miss};
    end
  end

  // grade, count of thresholds below the sum
  logic [14:0] above;
  logic [3:0]  grade;

  always_comb begin
    grade = '0;
    for (int j = 0; j < 15; j++) begin
      above[j] = chi_square > {1'b0, threshold[24*j +: 24]};
    end
    for (int j = 0; j < 14; j++) begin
      grade = grade + 4'(above[j]);
    end
  end

  // outputs to the bank writer
  logic fit_clk;

  hcm_clock_gate fit_gate (
    .clk        (clk),
    .enable     (live[GRADE_CYCLE]),
    .test_enable(scan_en),
    .gated_clk  (fit_clk)
  );

  always_ff @(posedge fit_clk) begin
    fit_parity <= slot_parity[LAST_SLOT];
    fit_cell <= slot_cell[LAST_SLOT];
    fit_pattern <= slot_pattern[LAST_SLOT];
    fit_grade <= grade;
    fit_mask <= slot_mask[LAST_SLOT];
    fit_ids <= slot_ids[LAST_SLOT];
  end

  // With SEED_KEEP set a candidate that left its seed cell is kept like any other.
  logic seed_drop;

  assign seed_drop = seed_line[GRADE_CYCLE] & ~seed_keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      cnt_drop_pattern <= 1'b0;
      cnt_drop_chi2 <= 1'b0;
      cnt_drop_seed <= 1'b0;
    end else begin
      fit_valid <= live[GRADE_CYCLE] & ~above[14] & ~seed_drop;
      cnt_drop_pattern <= acc_valid & ~pattern_hit;
      cnt_drop_chi2 <= live[GRADE_CYCLE] & above[14];
      cnt_drop_seed <= live[GRADE_CYCLE] & ~above[14] & seed_drop;
    end
  end

endmodule
