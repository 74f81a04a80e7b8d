// Krefeld-HCM, Hough-space clone merger

module hcm #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sc_clk,
  input  logic         sc_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         cand_valid,
  input  logic         cand_frame,
  input  logic         cand_event,
  input  logic [9:0]   cand_cell,
  input  logic [5:0]   cand_mask,
  input  logic [197:0] cand_stub,

  output logic         surv_valid,
  output logic         surv_last,
  output logic         surv_event,
  output logic [9:0]   surv_cell,
  output logic [2:0]   surv_pattern,
  output logic [3:0]   surv_grade,
  output logic [47:0]  surv_stub_id,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Candidates per event (CAP in CONFIG). The arrival lists, turn flags, kill
  // vectors and emit buffers have one entry for each.
  localparam int ENTRIES = (LANES == 2) ? 16 : 24;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  // main reset
  logic main_rst_n;

  hcm_reset_sync main_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (main_rst_n)
  );

  // input stage
  logic         acc_valid;
  logic         acc_parity;
  logic [9:0]   acc_cell;
  logic [5:0]   acc_mask;
  logic [197:0] acc_stub;
  logic         win_start;
  logic         win_parity;
  logic         status_started;
  logic         status_parity;
  logic         cnt_drop_parity;
  logic         cnt_drop_close;
  logic         cnt_drop_full;
  logic         cnt_frame_error;

  hcm_input #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) input_stage (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .scan_en         (scan_en),
    .cand_valid      (cand_valid),
    .cand_frame      (cand_frame),
    .cand_event      (cand_event),
    .cand_cell       (cand_cell),
    .cand_mask       (cand_mask),
    .cand_stub       (cand_stub),
    .acc_valid       (acc_valid),
    .acc_parity      (acc_parity),
    .acc_cell        (acc_cell),
    .acc_mask        (acc_mask),
    .acc_stub        (acc_stub),
    .win_start       (win_start),
    .win_parity      (win_parity),
    .status_started  (status_started),
    .status_parity   (status_parity),
    .cnt_drop_parity (cnt_drop_parity),
    .cnt_drop_close  (cnt_drop_close),
    .cnt_drop_full   (cnt_drop_full),
    .cnt_frame_error (cnt_frame_error)
  );

  // register file and port
  logic         reg_acc_req;
  logic         reg_acc_write;
  logic [7:0]   reg_acc_addr;
  logic [31:0]  reg_acc_wdata;
  logic [31:0]  reg_acc_rdata;
  logic [47:0]  pattern_mask;
  logic [767:0] coef_q;
  logic [767:0] coef_p;
  logic [767:0] weight;
  logic [359:0] threshold;
  logic [2:0]   merge_shared;
  logic         seed_keep;
  logic         cnt_drop_pattern;
  logic         cnt_drop_chi2;
  logic         cnt_drop_seed;
  logic         cnt_drop_same_cell;
  logic         cnt_kill;
  logic         cnt_survivor;
  logic         cnt_event;

  hcm_reg_port reg_port (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .rst_n_raw (rst_n),
    .sc_clk    (sc_clk),
    .sc_rst_n  (sc_rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack),
    .acc_req   (reg_acc_req),
    .acc_write (reg_acc_write),
    .acc_addr  (reg_acc_addr),
    .acc_wdata (reg_acc_wdata),
    .acc_rdata (reg_acc_rdata)
  );

  hcm_regfile #(
    .LANES   (LANES),
    .ENTRIES (ENTRIES)
  ) regfile (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .acc_req            (reg_acc_req),
    .acc_write          (reg_acc_write),
    .acc_addr           (reg_acc_addr),
    .acc_wdata          (reg_acc_wdata),
    .acc_rdata          (reg_acc_rdata),
    .status_started     (status_started),
    .status_parity      (status_parity),
    .cnt_drop_parity    (cnt_drop_parity),
    .cnt_drop_close     (cnt_drop_close),
    .cnt_drop_full      (cnt_drop_full),
    .cnt_frame_error    (cnt_frame_error),
    .cnt_drop_pattern   (cnt_drop_pattern),
    .cnt_drop_chi2      (cnt_drop_chi2),
    .cnt_drop_seed      (cnt_drop_seed),
    .cnt_drop_same_cell (cnt_drop_same_cell),
    .cnt_kill           (cnt_kill),
    .cnt_survivor       (cnt_survivor),
    .cnt_event          (cnt_event),
    .pattern_mask       (pattern_mask),
    .coef_q             (coef_q),
    .coef_p             (coef_p),
    .weight             (weight),
    .threshold          (threshold),
    .merge_shared       (merge_shared),
    .seed_keep          (seed_keep)
  );

  // chi-square filter
  logic         fit_valid;
  logic         fit_parity;
  logic [9:0]   fit_cell;
  logic [2:0]   fit_pattern;
  logic [3:0]   fit_grade;
  logic [5:0]   fit_mask;
  logic [47:0]  fit_ids;
  logic         fit_win_start;
  logic         fit_win_parity;

  hcm_filter #(
    .LANES (LANES)
  ) filter (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .acc_valid        (acc_valid),
    .acc_parity       (acc_parity),
    .acc_cell         (acc_cell),
    .acc_mask         (acc_mask),
    .acc_stub         (acc_stub),
    .win_start        (win_start),
    .win_parity       (win_parity),
    .pattern_mask     (pattern_mask),
    .coef_q           (coef_q),
    .coef_p           (coef_p),
    .weight           (weight),
    .threshold        (threshold),
    .seed_keep        (seed_keep),
    .fit_valid        (fit_valid),
    .fit_parity       (fit_parity),
    .fit_cell         (fit_cell),
    .fit_pattern      (fit_pattern),
    .fit_grade        (fit_grade),
    .fit_mask         (fit_mask),
    .fit_ids          (fit_ids),
    .fit_win_start    (fit_win_start),
    .fit_win_parity   (fit_win_parity),
    .cnt_drop_pattern (cnt_drop_pattern),
    .cnt_drop_chi2    (cnt_drop_chi2),
    .cnt_drop_seed    (cnt_drop_seed)
  );

  // bank writer and arrival lists
  logic [3:0]                   bank_write_en;
  logic [8:0]                   bank_write_addr;
  logic [63:0]                  bank_write_data;
  logic [1:0][ENTRIES-1:0][9:0] list_cell;
  logic [1:0][ENTRIES-1:0][2:0] list_pattern;
  logic [1:0][COUNT_BITS-1:0]   list_count;
  logic [1:0][ENTRIES-1:0]      list_valid;
  logic [1:0]                   list_clear;
  logic                         append_valid;
  logic                         append_parity;
  logic [INDEX_BITS-1:0]        append_index;
  logic [9:0]                   append_cell;
  logic                         close_valid;
  logic                         write_parity;

  hcm_bank_writer #(
    .ENTRIES (ENTRIES)
  ) bank_writer (
    .clk                (clk),
    .rst_n              (main_rst_n),
    .scan_en            (scan_en),
    .fit_valid          (fit_valid),
    .fit_parity         (fit_parity),
    .fit_cell           (fit_cell),
    .fit_pattern        (fit_pattern),
    .fit_grade          (fit_grade),
    .fit_mask           (fit_mask),
    .fit_ids            (fit_ids),
    .fit_win_start      (fit_win_start),
    .fit_win_parity     (fit_win_parity),
    .bank_write_en      (bank_write_en),
    .bank_write_addr    (bank_write_addr),
    .bank_write_data    (bank_write_data),
    .list_cell          (list_cell),
    .list_pattern       (list_pattern),
    .list_count         (list_count),
    .list_valid         (list_valid),
    .list_clear         (list_clear),
    .append_valid       (append_valid),
    .append_parity      (append_parity),
    .append_index       (append_index),
    .append_cell        (append_cell),
    .close_valid        (close_valid),
    .write_parity       (write_parity),
    .cnt_drop_same_cell (cnt_drop_same_cell)
  );

  // banks
  logic [3:0]       bank_read_en;
  logic [3:0][8:0]  bank_read_addr;
  logic [3:0][63:0] bank_read_data;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    hcm_bank bank (
      .clk        (clk),
      .rst_n      (main_rst_n),
      .scan_en    (scan_en),
      .write_en   (bank_write_en[b]),
      .write_addr (bank_write_addr),
      .write_data (bank_write_data),
      .read_en    (bank_read_en[b]),
      .read_addr  (bank_read_addr[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // merge sequencer
  logic                  turn_valid;
  logic                  turn_parity;
  logic [9:0]            turn_cell;
  logic [2:0]            turn_pattern;
  logic [1:0]            turn_bank;
  logic [3:0]            turn_present;
  logic                  open_valid;
  logic                  open_parity;
  logic [COUNT_BITS-1:0] open_count;
  logic                  final_valid;
  logic                  final_parity;
  logic [COUNT_BITS-1:0] final_count;

  hcm_merge_seq #(
    .ENTRIES (ENTRIES)
  ) merge_seq (
    .clk            (clk),
    .rst_n          (main_rst_n),
    .scan_en        (scan_en),
    .list_cell      (list_cell),
    .list_pattern   (list_pattern),
    .list_count     (list_count),
    .list_valid     (list_valid),
    .list_clear     (list_clear),
    .append_valid   (append_valid),
    .append_parity  (append_parity),
    .append_index   (append_index),
    .append_cell    (append_cell),
    .close_valid    (close_valid),
    .write_parity   (write_parity),
    .bank_read_en   (bank_read_en),
    .bank_read_addr (bank_read_addr),
    .turn_valid     (turn_valid),
    .turn_parity    (turn_parity),
    .turn_cell      (turn_cell),
    .turn_pattern   (turn_pattern),
    .turn_bank      (turn_bank),
    .turn_present   (turn_present),
    .open_valid     (open_valid),
    .open_parity    (open_parity),
    .open_count     (open_count),
    .final_valid    (final_valid),
    .final_parity   (final_parity),
    .final_count    (final_count)
  );

  // comparator array
  logic [1:0]              kill_clear;
  logic [1:0][ENTRIES-1:0] kill_vector;
  logic                    entry_valid;
  logic                    entry_parity;
  logic [INDEX_BITS-1:0]   entry_index;
  logic [9:0]              entry_cell;
  logic [2:0]              entry_pattern;
  logic [3:0]              entry_grade;
  logic [47:0]             entry_ids;

  hcm_compare #(
    .ENTRIES (ENTRIES)
  ) compare (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .read_data     (bank_read_data),
    .turn_valid    (turn_valid),
    .turn_parity   (turn_parity),
    .turn_cell     (turn_cell),
    .turn_pattern  (turn_pattern),
    .turn_bank     (turn_bank),
    .turn_present  (turn_present),
    .merge_shared  (merge_shared),
    .kill_clear    (kill_clear),
    .kill_vector   (kill_vector),
    .entry_valid   (entry_valid),
    .entry_parity  (entry_parity),
    .entry_index   (entry_index),
    .entry_cell    (entry_cell),
    .entry_pattern (entry_pattern),
    .entry_grade   (entry_grade),
    .entry_ids     (entry_ids)
  );

  // The read registers load only in the cycle after their bank was read, so
  // the comparator takes each one two cycles after its read: the candidate
  // and three neighbours in the turn's cycle, the fourth neighbour in the next.
  for (genvar b = 0; b < 4; b++) begin : gen_read_check
    read_before_turn: assert property (@(posedge clk) disable iff (!main_rst_n)
      turn_valid && (turn_bank == 2'(b) || (turn_present[0] && (turn_bank ^ 2'd1) == 2'(b))
                     || (turn_present[1] && (turn_bank ^ 2'd3) == 2'(b)) || (turn_present[2] && (turn_bank ^ 2'd2) == 2'(b)))
      |-> $past(bank_read_en[b], 2));
    read_before_fourth: assert property (@(posedge clk) disable iff (!main_rst_n)
      turn_valid && turn_present[3] && ~turn_bank == 2'(b) |-> $past(bank_read_en[b]));
  end

  // emitter
  hcm_emit #(
    .ENTRIES (ENTRIES)
  ) emit (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .scan_en       (scan_en),
    .open_valid    (open_valid),
    .open_parity   (open_parity),
    .open_count    (open_count),
    .final_valid   (final_valid),
    .final_parity  (final_parity),
    .final_count   (final_count),
    .entry_valid   (entry_valid),
    .entry_parity  (entry_parity),
    .entry_index   (entry_index),
    .entry_cell    (entry_cell),
    .entry_pattern (entry_pattern),
    .entry_grade   (entry_grade),
    .entry_ids     (entry_ids),
    .kill_vector   (kill_vector),
    .kill_clear    (kill_clear),
    .surv_valid    (surv_valid),
    .surv_last     (surv_last),
    .surv_event    (surv_event),
    .surv_cell     (surv_cell),
    .surv_pattern  (surv_pattern),
    .surv_grade    (surv_grade),
    .surv_stub_id  (surv_stub_id),
    .cnt_kill      (cnt_kill),
    .cnt_survivor  (cnt_survivor),
    .cnt_event     (cnt_event)
  );

endmodule
