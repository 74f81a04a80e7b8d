// Candidate input stage at the west edge.
// The 217 candidate pins are registered raw with nothing in front of the flops, because the bus
// arrives late in the cycle. The cell, mask and stub flops sit behind clock gates that cand_valid
// opens, so they hold the last candidate between candidates. From the raw register we run our own
// 54-cycle event window, started by the first cand_frame after reset, and decide in the same cycle
// whether a candidate is accepted or dropped for parity, spacing or a full window.
module hcm_input #(
  parameter int LANES = 3,
  parameter int ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cand_valid,
  input  logic         cand_frame,
  input  logic         cand_event,
  input  logic [9:0]   cand_cell,
  input  logic [5:0]   cand_mask,
  input  logic [197:0] cand_stub,
  output logic         acc_valid,
  output logic         acc_parity,
  output logic [9:0]   acc_cell,
  output logic [5:0]   acc_mask,
  output logic [197:0] acc_stub,
  output logic         win_start,
  output logic         win_parity,
  output logic         status_started,
  output logic         status_parity,
  output logic         cnt_drop_parity,
  output logic         cnt_drop_close,
  output logic         cnt_drop_full,
  output logic         cnt_frame_error
);

  localparam int SPACING = (LANES == 2) ? 3 : 2;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int WINDOW = 54;

  // raw input register
  logic         raw_valid;
  logic         raw_frame;
  logic         raw_event;
  logic [9:0]   raw_cell;
  logic [5:0]   raw_mask;
  logic [197:0] raw_stub;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_valid <= 1'b0;
      raw_frame <= 1'b0;
      raw_event <= 1'b0;
    end else begin
      raw_valid <= cand_valid;
      raw_frame <= cand_frame;
      raw_event <= cand_event;
    end
  end

  // Candidate fields in eight gated groups of contiguous bus bits, so that each gate can sit by
  // its own pins. The gates take cand_valid straight from the pin, because the bus leaves no time
  // for logic ahead of the register.
  localparam int BUS_BITS = 214;
  localparam int GATES = 8;

  logic [BUS_BITS-1:0] bus;
  logic [BUS_BITS-1:0] raw_bus;

  assign bus = {cand_stub, cand_mask, cand_cell};

  for (genvar g = 0; g < GATES; g++) begin : gen_raw
    localparam int LOW = g * BUS_BITS / GATES;
    localparam int HIGH = (g + 1) * BUS_BITS / GATES - 1;

    logic raw_clk;

    hcm_clock_gate gate (
      .clk         (clk),
      .enable      (cand_valid),
      .test_enable (scan_en),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      raw_bus[HIGH:LOW] <= bus[HIGH:LOW];
    end
  end

  assign raw_cell = raw_bus[9:0];
  assign raw_mask = raw_bus[15:10];
  assign raw_stub = raw_bus[BUS_BITS-1:16];

  // window state
  logic                  started;
  logic [5:0]            window_cycle;
  logic                  parity;
  logic [COUNT_BITS-1:0] count;
  logic [1:0]            since;

  logic                  cycle_zero;
  logic                  active;
  logic                  current_parity;
  logic [COUNT_BITS-1:0] current_count;
  logic                  parity_mismatch;
  logic                  too_close;
  logic                  window_full;
  logic                  candidate;
  logic                  accept;

  assign cycle_zero = started ? (window_cycle == 6'd0) : raw_frame;
  assign active = started | raw_frame;
  assign current_parity = started ? parity : raw_event;
  assign current_count = cycle_zero ? '0 : count;

  // drop rules in priority order
  assign parity_mismatch = raw_event != current_parity;
  assign too_close = since < 2'(SPACING);
  assign window_full = current_count >= COUNT_BITS'(ENTRIES);
  assign candidate = raw_valid & active;
  assign accept = candidate & ~parity_mismatch & ~too_close & ~window_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      window_cycle <= '0;
      parity <= 1'b0;
    end else if (!started) begin
      if (raw_frame) begin
        started <= 1'b1;
        window_cycle <= 6'd1;
        parity <= raw_event;
      end
    end else if (window_cycle == 6'(WINDOW - 1)) begin
      window_cycle <= '0;
      parity <= ~parity;
    end else begin
      window_cycle <= window_cycle + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (active) begin
      count <= current_count + COUNT_BITS'(accept);
    end
  end

  // cycles since the last accepted candidate, saturating at SPACING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since <= 2'(SPACING);
    end else if (accept) begin
      since <= 2'd1;
    end else if (too_close) begin
      since <= since + 2'd1;
    end
  end

  // drop and frame counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_drop_parity <= 1'b0;
      cnt_drop_close <= 1'b0;
      cnt_drop_full <= 1'b0;
      cnt_frame_error <= 1'b0;
    end else begin
      cnt_drop_parity <= candidate & parity_mismatch;
      cnt_drop_close <= candidate & ~parity_mismatch & too_close;
      cnt_drop_full <= candidate & ~parity_mismatch & ~too_close & window_full;
      cnt_frame_error <= started & (raw_frame != (window_cycle == 6'd0));
    end
  end

  // accepted candidate and window marker
  assign acc_valid = accept;
  assign acc_parity = raw_event;
  assign acc_cell = raw_cell;
  assign acc_mask = raw_mask;
  assign acc_stub = raw_stub;
  assign win_start = active & cycle_zero;
  assign win_parity = current_parity;

  assign status_started = started;
  assign status_parity = parity;

endmodule
