// One lane of the chi-square filter.
// In the first pass the lane multiplies one stub's phi by the pattern's q/pT and phi0
// coefficients. In the second pass it forms the stub's residual from the fitted curvature and
// phi0, clamps and squares it, and weights the square. Each pass handles one stub per cycle, and
// the one-hot select inputs name the group (lane, lane + LANES, ...) and pattern of the cycle.
// Every stage has its own clock gate, opened only in the cycles of its pass, so a stage holds its
// last value while the others work.
module hcm_filter_lane #(
  parameter int GROUPS = 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   operand_enable,
  input  logic                   product_enable,
  input  logic                   pass2_enable,
  input  logic                   residual_enable,
  input  logic                   square_enable,
  input  logic                   weighted_enable,
  input  logic [GROUPS*8*16-1:0] coef_q_set,
  input  logic [GROUPS*8*16-1:0] coef_p_set,
  input  logic [GROUPS*8*16-1:0] weight_set,
  input  logic [GROUPS*8-1:0]    pass1_select,
  input  logic [12:0]            pass1_phi,
  input  logic [11:0]            pass2_radius,
  input  logic [12:0]            pass2_phi,
  input  logic [GROUPS*8-1:0]    weight_select,
  input  logic signed [23:0]     curvature,
  input  logic signed [19:0]     phi0,
  output logic signed [28:0]     product_q,
  output logic signed [28:0]     product_p,
  output logic [21:0]            weighted_square
);

  // stage gates
  logic operand_clk;
  logic product_clk;
  logic pass2_clk;
  logic residual_clk;
  logic square_clk;
  logic weighted_clk;

  hcm_clock_gate operand_gate (
    .clk        (clk),
    .enable     (operand_enable),
    .test_enable(scan_en),
    .gated_clk  (operand_clk)
  );

  hcm_clock_gate product_gate (
    .clk        (clk),
    .enable     (product_enable),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  hcm_clock_gate pass2_gate (
    .clk        (clk),
    .enable     (pass2_enable),
    .test_enable(scan_en),
    .gated_clk  (pass2_clk)
  );

  hcm_clock_gate residual_gate (
    .clk        (clk),
    .enable     (residual_enable),
    .test_enable(scan_en),
    .gated_clk  (residual_clk)
  );

  hcm_clock_gate square_gate (
    .clk        (clk),
    .enable     (square_enable),
    .test_enable(scan_en),
    .gated_clk  (square_clk)
  );

  hcm_clock_gate weighted_gate (
    .clk        (clk),
    .enable     (weighted_enable),
    .test_enable(scan_en),
    .gated_clk  (weighted_clk)
  );

  // coefficient and weight select, one-hot over group and pattern
  logic [15:0] coef_q_selected;
  logic [15:0] coef_p_selected;
  logic [15:0] weight_selected;

  always_comb begin
    coef_q_selected = '0;
    coef_p_selected = '0;
    weight_selected = '0;
    for (int n = 0; n < GROUPS * 8; n++) begin
      coef_q_selected = coef_q_selected | (coef_q_set[16*n +: 16] & {16{pass1_select[n]}});
      coef_p_selected = coef_p_selected | (coef_p_set[16*n +: 16] & {16{pass1_select[n]}});
      weight_selected = weight_selected | (weight_set[16*n +: 16] & {16{weight_select[n]}});
    end
  end

  // first pass operands and products
  logic signed [15:0] operand_coef_q;
  logic signed [15:0] operand_coef_p;
  logic [12:0]        operand_phi;

  always_ff @(posedge operand_clk) begin
    operand_coef_q <= coef_q_selected;
    operand_coef_p <= coef_p_selected;
    operand_phi <= pass1_phi;
  end

  always_ff @(posedge product_clk) begin
    product_q <= 29'(operand_coef_q * $signed({1'b0, operand_phi}));
    product_p <= 29'(operand_coef_p * $signed({1'b0, operand_phi}));
  end

  // second pass operands
  logic [11:0] operand_radius;
  logic [12:0] operand_phi2;

  always_ff @(posedge pass2_clk) begin
    operand_radius <= pass2_radius;
    operand_phi2 <= pass2_phi;
  end

  // negated residual, phi0 + term - phi
  // phi0 - phi enters the product at weight 2^14, so the shift still floors the term alone and
  // one adder tree does both.
  logic signed [37:0] phi0_scaled;
  logic signed [37:0] phi_scaled;
  logic signed [37:0] residual_sum;
  logic signed [22:0] negated_residual;

  assign phi0_scaled = {{4{phi0[19]}}, phi0, 14'd0};
  assign phi_scaled = {11'd0, operand_phi2, 14'd0};
  assign residual_sum = curvature * $signed({1'b0, operand_radius}) + phi0_scaled - phi_scaled;

  always_ff @(posedge residual_clk) begin
    negated_residual <= 23'(residual_sum >>> 14);
  end

  // clamp and square
  // The square drops the sign, so both ends of the clamp give 2047.
  logic               in_range;
  logic signed [11:0] clamped_residual;
  logic signed [21:0] square_full;
  logic [21:0]        square;
  logic [15:0]        square_weight;

  assign in_range = (negated_residual >= -23'sd2047) & (negated_residual <= 23'sd2047);
  assign clamped_residual = in_range ? negated_residual[11:0] : 12'sd2047;
  assign square_full = clamped_residual * clamped_residual;

  always_ff @(posedge square_clk) begin
    square <= square_full;
    square_weight <= weight_selected;
  end

  // weight times square
  logic [37:0] weighted_square_full;

  assign weighted_square_full = square_weight * square;

  always_ff @(posedge weighted_clk) begin
    weighted_square <= 22'(weighted_square_full >> 16);
  end

endmodule
