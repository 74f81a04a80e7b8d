// Bank writer and arrival lists.
// A filtered candidate is written to bank {q[0], p[0]} at address
// {parity, q[4:1], p[4:1]}, and its cell and pattern are appended to the
// arrival list of its event parity, whose count becomes its arrival index.
// A candidate whose cell is already in the list is dropped and counted. The
// merge sequencer clears a list once its event's last turn has been issued.

module hcm_bank_writer #(
  parameter int ENTRIES = 24,
  localparam int INDEX_BITS = $clog2(ENTRIES),
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // filtered candidates
  input  logic                         fit_valid,
  input  logic                         fit_parity,
  input  logic [9:0]                   fit_cell,
  input  logic [2:0]                   fit_pattern,
  input  logic [3:0]                   fit_grade,
  input  logic [5:0]                   fit_mask,
  input  logic [47:0]                  fit_ids,
  input  logic                         fit_win_start,
  input  logic                         fit_win_parity,

  // bank write port
  output logic [3:0]                   bank_write_en,
  output logic [8:0]                   bank_write_addr,
  output logic [63:0]                  bank_write_data,

  // arrival lists
  output logic [1:0][ENTRIES-1:0][9:0] list_cell,
  output logic [1:0][ENTRIES-1:0][2:0] list_pattern,
  output logic [1:0][COUNT_BITS-1:0]   list_count,
  output logic [1:0][ENTRIES-1:0]      list_valid,
  input  logic [1:0]                   list_clear,

  // append of this cycle
  output logic                         append_valid,
  output logic                         append_parity,
  output logic [INDEX_BITS-1:0]        append_index,
  output logic [9:0]                   append_cell,

  // window close
  output logic                         close_valid,
  output logic                         write_parity,

  output logic                         cnt_drop_same_cell
);

  logic                    started;
  logic [COUNT_BITS-1:0]   fit_count;
  logic [ENTRIES-1:0]      same_cell;
  logic                    duplicate;
  logic [1:0]              fit_bank;

  assign fit_count = list_count[fit_parity];

  // cells already in the event
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      same_cell[j] = list_valid[fit_parity][j] && list_cell[fit_parity][j] == fit_cell;
    end
  end

  assign duplicate = |same_cell;
  assign append_valid = fit_valid && !duplicate;
  assign append_parity = fit_parity;
  assign append_index = INDEX_BITS'(fit_count);
  assign append_cell = fit_cell;
  assign fit_bank = {fit_cell[5], fit_cell[0]};

  // window tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      write_parity <= 1'b0;
    end else if (fit_win_start) begin
      started <= 1'b1;
      write_parity <= fit_win_parity;
    end
  end

  // The first window marker after reset opens a window and closes none.
  assign close_valid = fit_win_start && started;

  // write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_en <= '0;
      cnt_drop_same_cell <= 1'b0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_write_en[b] <= append_valid && fit_bank == 2'(b);
      end
      cnt_drop_same_cell <= fit_valid && duplicate;
    end
  end

  // Address and record load with the append, together with bank_write_en, and hold until the
  // next one. The record keeps its five-bit arrival index field at every lane count.
  logic write_clk;

  hcm_clock_gate write_gate (
    .clk         (clk),
    .enable      (append_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_write_addr <= {fit_parity, fit_cell[9:6], fit_cell[4:1]};
    bank_write_data <= {1'b0, 5'(append_index), fit_grade, fit_mask, fit_ids};
  end

  // list counts and valid flags, the flags being the count as a thermometer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_count <= '0;
      list_valid <= '0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (list_clear[parity]) begin
          list_count[parity] <= '0;
          list_valid[parity] <= '0;
        end else if (append_valid && fit_parity == 1'(parity)) begin
          list_count[parity] <= list_count[parity] + COUNT_BITS'(1);
          list_valid[parity][append_index] <= 1'b1;
        end
      end
    end
  end

  // list entries, one clock gate each
  for (genvar parity = 0; parity < 2; parity++) begin : gen_list
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
      logic        load;
      logic        entry_clk;
      logic [9:0]  stored_cell;
      logic [2:0]  stored_pattern;

      assign load = append_valid && fit_parity == 1'(parity) && append_index == INDEX_BITS'(entry);

      hcm_clock_gate gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_cell <= fit_cell;
        stored_pattern <= fit_pattern;
      end

      assign list_cell[parity][entry] = stored_cell;
      assign list_pattern[parity][entry] = stored_pattern;
    end
  end

  // The input stage caps an event at ENTRIES candidates, and a list is
  // cleared long before the next event of its parity writes.
  list_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) !(append_valid && fit_count == COUNT_BITS'(ENTRIES)));
  clear_apart_from_append: assert property (@(posedge clk) disable iff (!rst_n) !(append_valid && list_clear[fit_parity]));

endmodule
