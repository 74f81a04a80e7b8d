// Register file of the filter and merge settings, status and event counters.
// Accesses come one at a time from the register port as a one-cycle request, and the read data
// is the combinational view of the addressed register in that cycle. Every register word has its
// own clock gate, opened by a write to its address, so its flops take the write data without a
// hold multiplexer. Counters saturate and any write clears them, and each has a gate that opens
// only when it counts or is cleared.
module hcm_regfile
  import hcm_defaults_pkg::*;
#(
  parameter int LANES = 3,
  parameter int ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acc_req,
  input  logic         acc_write,
  input  logic [7:0]   acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic [31:0]  acc_rdata,
  input  logic         status_started,
  input  logic         status_parity,
  input  logic         cnt_drop_parity,
  input  logic         cnt_drop_close,
  input  logic         cnt_drop_full,
  input  logic         cnt_frame_error,
  input  logic         cnt_drop_pattern,
  input  logic         cnt_drop_chi2,
  input  logic         cnt_drop_seed,
  input  logic         cnt_drop_same_cell,
  input  logic         cnt_kill,
  input  logic         cnt_survivor,
  input  logic         cnt_event,
  output logic [47:0]  pattern_mask,
  output logic [767:0] coef_q,
  output logic [767:0] coef_p,
  output logic [767:0] weight,
  output logic [359:0] threshold,
  output logic [2:0]   merge_shared,
  output logic         seed_keep
);

  localparam logic [31:0] ID_VALUE = 32'h48434D31;
  localparam logic [7:0] REVISION = 8'd1;
  localparam int SPACING = (LANES == 2) ? 3 : 2;
  localparam logic [31:0] CONFIG_VALUE = {REVISION, 6'd0, 2'(SPACING), 3'd0, 5'(ENTRIES), 4'd0, 4'(LANES)};
  localparam int COUNTERS = 11;

  // address fields
  // Below 0x40 the word address is {area[1:0], index[3:0]}; above it {space[1:0],
  // pattern[2:0], layer[2:0]}.
  logic       write;
  logic [7:0] row_select;
  logic [7:0] column_select;
  logic       coef_space;
  logic       weight_space;
  logic       low_space;
  logic       pattern_area;
  logic       threshold_area;

  assign write = acc_req & acc_write;
  assign row_select = 8'b1 << acc_addr[5:3];
  assign column_select = 8'b1 << acc_addr[2:0];
  assign coef_space = acc_addr[7:6] == 2'b01;
  assign weight_space = acc_addr[7:6] == 2'b10;
  assign low_space = acc_addr[7:6] == 2'b00;
  assign pattern_area = low_space & (acc_addr[5:3] == 3'b100);
  assign threshold_area = low_space & (acc_addr[5:4] == 2'b11);

  // coefficients and weights, one clock gate per word
  logic [31:0] coef_word [8][8];
  logic [15:0] weight_word [8][8];

  for (genvar i = 0; i < 8; i++) begin : gen_pattern
    for (genvar k = 0; k < 8; k++) begin : gen_layer
      if (k < 6) begin : gen_word
        logic coef_clk;
        logic weight_clk;
        logic [31:0] coef_value;
        logic [15:0] weight_value;

        hcm_clock_gate coef_gate (
          .clk        (clk),
          .enable     (write & coef_space & row_select[i] & column_select[k]),
          .test_enable(scan_en),
          .gated_clk  (coef_clk)
        );

        hcm_clock_gate weight_gate (
          .clk        (clk),
          .enable     (write & weight_space & row_select[i] & column_select[k]),
          .test_enable(scan_en),
          .gated_clk  (weight_clk)
        );

        always_ff @(posedge coef_clk or negedge rst_n) begin
          if (!rst_n) begin
            coef_value <= {COEF_P[i][k], COEF_Q[i][k]};
          end else begin
            coef_value <= acc_wdata;
          end
        end

        always_ff @(posedge weight_clk or negedge rst_n) begin
          if (!rst_n) begin
            weight_value <= WEIGHT[i][k];
          end else begin
            weight_value <= acc_wdata[15:0];
          end
        end

        assign coef_word[i][k] = coef_value;
        assign weight_word[i][k] = weight_value;
      end else begin : gen_gap
        assign coef_word[i][k] = '0;
        assign weight_word[i][k] = '0;
      end
    end
  end

  // pattern masks, one clock gate per word
  logic [5:0] pattern_reg [8];

  for (genvar i = 0; i < 8; i++) begin : gen_mask
    logic       mask_clk;
    logic [5:0] mask_value;

    hcm_clock_gate mask_gate (
      .clk        (clk),
      .enable     (write & pattern_area & column_select[i]),
      .test_enable(scan_en),
      .gated_clk  (mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_value <= PATTERN_MASK[i];
      end else begin
        mask_value <= acc_wdata[5:0];
      end
    end

    assign pattern_reg[i] = mask_value;
  end

  // thresholds, one clock gate per word
  logic [23:0] threshold_reg [16];

  for (genvar j = 0; j < 16; j++) begin : gen_threshold
    if (j < 15) begin : gen_word
      logic        threshold_clk;
      logic [23:0] threshold_value;

      hcm_clock_gate threshold_gate (
        .clk        (clk),
        .enable     (write & threshold_area & (acc_addr[3:0] == 4'(j))),
        .test_enable(scan_en),
        .gated_clk  (threshold_clk)
      );

      always_ff @(posedge threshold_clk or negedge rst_n) begin
        if (!rst_n) begin
          threshold_value <= THRESHOLD[j];
        end else begin
          threshold_value <= acc_wdata[23:0];
        end
      end

      assign threshold_reg[j] = threshold_value;
    end else begin : gen_gap
      assign threshold_reg[j] = '0;
    end
  end

  // merge threshold and seed keep
  logic [2:0] merge_reg;
  logic       merge_clk;

  hcm_clock_gate merge_gate (
    .clk        (clk),
    .enable     (write & (acc_addr == 8'h02)),
    .test_enable(scan_en),
    .gated_clk  (merge_clk)
  );

  always_ff @(posedge merge_clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_reg <= MERGE_SHARED;
      seed_keep <= 1'b0;
    end else begin
      merge_reg <= acc_wdata[2:0];
      seed_keep <= acc_wdata[8];
    end
  end

  // counters at 0x08 to 0x12
  logic [COUNTERS-1:0] increment;
  logic [15:0]         counter [COUNTERS];

  assign increment[0] = cnt_drop_parity;
  assign increment[1] = cnt_drop_close;
  assign increment[2] = cnt_drop_full;
  assign increment[3] = cnt_frame_error;
  assign increment[4] = cnt_drop_pattern;
  assign increment[5] = cnt_drop_chi2;
  assign increment[6] = cnt_drop_seed;
  assign increment[7] = cnt_drop_same_cell;
  assign increment[8] = cnt_kill;
  assign increment[9] = cnt_survivor;
  assign increment[10] = cnt_event;

  // A counter's gate opens for a clear or a count below saturation, and a clear wins.
  for (genvar n = 0; n < COUNTERS; n++) begin : gen_counter
    logic clear;
    logic count;
    logic counter_clk;

    assign clear = write & (acc_addr == 8'(8 + n));
    assign count = increment[n] & (counter[n] != 16'hFFFF);

    hcm_clock_gate counter_gate (
      .clk        (clk),
      .enable     (clear | count),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[n] <= '0;
      end else if (clear) begin
        counter[n] <= '0;
      end else begin
        counter[n] <= counter[n] + 16'd1;
      end
    end
  end

  // words below 0x40, by address
  logic [31:0] low_word [64];

  always_comb begin
    for (int a = 0; a < 64; a++) begin
      low_word[a] = '0;
    end
    low_word[0] = ID_VALUE;
    low_word[1] = CONFIG_VALUE;
    low_word[2][2:0] = merge_reg;
    low_word[2][8] = seed_keep;
    low_word[3][1:0] = {status_parity, status_started};
    for (int n = 0; n < COUNTERS; n++) begin
      low_word[8+n][15:0] = counter[n];
    end
    for (int i = 0; i < 8; i++) begin
      low_word[32+i][5:0] = pattern_reg[i];
    end
    for (int j = 0; j < 16; j++) begin
      low_word[48+j][23:0] = threshold_reg[j];
    end
  end

  // read
  always_comb begin
    case (acc_addr[7:6])
      2'b00: acc_rdata = low_word[acc_addr[5:0]];
      2'b01: acc_rdata = coef_word[acc_addr[5:3]][acc_addr[2:0]];
      2'b10: acc_rdata = {16'd0, weight_word[acc_addr[5:3]][acc_addr[2:0]]};
      default: acc_rdata = '0;
    endcase
  end

  // settings to the filter and the merge
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pattern_mask[6*i +: 6] = pattern_reg[i];
      for (int k = 0; k < 6; k++) begin
        coef_q[16*(6*i+k) +: 16] = coef_word[i][k][15:0];
        coef_p[16*(6*i+k) +: 16] = coef_word[i][k][31:16];
        weight[16*(6*i+k) +: 16] = weight_word[i][k];
      end
    end
    for (int j = 0; j < 15; j++) begin
      threshold[24*j +: 24] = threshold_reg[j];
    end
  end

  assign merge_shared = merge_reg;

endmodule
