// Emitter.
// Each turn leaves its candidate's record in the emit buffer of its event
// parity. The emitter walks the oldest open event in arrival order, one
// candidate a cycle and only as far as the final count allows, sends the
// survivors, skips and counts the killed ones, and closes every event with a
// separate end word. The output register sits at the east edge and takes
// the clock only for a word and for the idle word that follows one.

module hcm_emit #(
  parameter int ENTRIES = 24,
  localparam int INDEX_BITS = $clog2(ENTRIES),
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // event start and final counts from the merge sequencer
  input  logic                    open_valid,
  input  logic                    open_parity,
  input  logic [COUNT_BITS-1:0]   open_count,
  input  logic                    final_valid,
  input  logic                    final_parity,
  input  logic [COUNT_BITS-1:0]   final_count,

  // candidate records from the comparator array
  input  logic                    entry_valid,
  input  logic                    entry_parity,
  input  logic [INDEX_BITS-1:0]   entry_index,
  input  logic [9:0]              entry_cell,
  input  logic [2:0]              entry_pattern,
  input  logic [3:0]              entry_grade,
  input  logic [47:0]             entry_ids,

  input  logic [1:0][ENTRIES-1:0] kill_vector,
  output logic [1:0]              kill_clear,

  // survivor output
  output logic                    surv_valid,
  output logic                    surv_last,
  output logic                    surv_event,
  output logic [9:0]              surv_cell,
  output logic [2:0]              surv_pattern,
  output logic [3:0]              surv_grade,
  output logic [47:0]             surv_stub_id,

  output logic                    cnt_kill,
  output logic                    cnt_survivor,
  output logic                    cnt_event
);

  localparam int ENTRY_BITS = 65;

  typedef struct packed {
    logic [9:0]  location;
    logic [2:0]  pattern;
    logic [3:0]  grade;
    logic [47:0] ids;
  } entry_t;

  entry_t                    entry_in;
  entry_t [1:0][ENTRIES-1:0] buffer;

  assign entry_in = {entry_cell, entry_pattern, entry_grade, entry_ids};

  // emit buffers, one clock gate per entry
  for (genvar parity = 0; parity < 2; parity++) begin : gen_buffer
    entry_t parity_in;

    // The buffer of the other parity sees a quiet bus while an event merges,
    // to save the data-pin power of its flip-flops.
    assign parity_in = entry_parity == 1'(parity) ? entry_in : '0;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
      logic   load;
      logic   entry_clk;
      entry_t stored;

      assign load = entry_valid && entry_parity == 1'(parity) && entry_index == INDEX_BITS'(entry);

      hcm_clock_gate gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= parity_in;
      end

      assign buffer[parity][entry] = stored;
    end
  end

  // open events
  logic                       current;
  logic [COUNT_BITS-1:0]      position;
  logic [1:0]                 event_open;
  logic [1:0][COUNT_BITS-1:0] event_count;
  logic [1:0][COUNT_BITS-1:0] ready_count;

  logic                       open_now;
  logic [COUNT_BITS-1:0]      count_now;
  logic [COUNT_BITS-1:0]      ready_now;
  logic [ENTRIES-1:0]         position_onehot;
  logic                       at_end;
  logic                       pass;
  logic                       killed;
  logic                       send;
  logic                       skip;
  entry_t                     chosen;

  assign open_now = event_open[current];
  assign count_now = event_count[current];
  assign ready_now = ready_count[current];

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      position_onehot[j] = position == COUNT_BITS'(j);
    end
  end

  assign at_end = open_now && position == count_now;
  assign pass = open_now && position != count_now && position < ready_now;
  assign killed = |(position_onehot & kill_vector[current]);
  assign send = pass && !killed;
  assign skip = pass && killed;

  // per-bit OR trees over the entries of the current buffer
  always_comb begin
    for (int b = 0; b < ENTRY_BITS; b++) begin
      logic [ENTRIES-1:0] column;
      for (int j = 0; j < ENTRIES; j++) begin
        column[j] = position_onehot[j] && buffer[current][j][b];
      end
      chosen[b] = |column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current <= 1'b0;
      position <= '0;
      event_open <= '0;
      event_count <= '0;
      ready_count <= '0;
    end else begin
      if (at_end) begin
        position <= '0;
      end else if (pass) begin
        position <= position + COUNT_BITS'(1);
      end

      // Events alternate in parity. After reset the first one to open may
      // have either parity, so the walk turns to it.
      if (at_end || (!open_now && event_open[!current])) begin
        current <= !current;
      end

      for (int parity = 0; parity < 2; parity++) begin
        if (open_valid && open_parity == 1'(parity)) begin
          event_open[parity] <= 1'b1;
          event_count[parity] <= open_count;
        end else if (at_end && current == 1'(parity)) begin
          event_open[parity] <= 1'b0;
        end

        if (final_valid && final_parity == 1'(parity)) begin
          ready_count[parity] <= final_count;
        end else if (at_end && current == 1'(parity)) begin
          ready_count[parity] <= '0;
        end
      end
    end
  end

  // Output register. An idle word is all zero, so the register can hold
  // from the second idle cycle on.
  logic output_clk;

  hcm_clock_gate output_gate (
    .clk         (clk),
    .enable      (send || at_end || surv_valid || surv_last),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      surv_valid <= 1'b0;
      surv_last <= 1'b0;
      surv_event <= 1'b0;
      surv_cell <= '0;
      surv_pattern <= '0;
      surv_grade <= '0;
      surv_stub_id <= '0;
    end else begin
      surv_valid <= send;
      surv_last <= at_end;
      surv_event <= (send || at_end) && current;
      surv_cell <= send ? chosen.location : '0;
      surv_pattern <= send ? chosen.pattern : '0;
      surv_grade <= send ? chosen.grade : '0;
      surv_stub_id <= send ? chosen.ids : '0;
    end
  end

  // count pulses and kill clears
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_kill <= 1'b0;
      cnt_survivor <= 1'b0;
      cnt_event <= 1'b0;
      kill_clear <= '0;
    end else begin
      cnt_kill <= skip;
      cnt_survivor <= send;
      cnt_event <= at_end;
      for (int parity = 0; parity < 2; parity++) begin
        kill_clear[parity] <= at_end && current == 1'(parity);
      end
    end
  end

  // an event of one parity is closed before the next of that parity opens
  open_finds_closed: assert property (@(posedge clk) disable iff (!rst_n) !(open_valid && event_open[open_parity]));

  // a closed output gate holds the zeros of an idle word
  idle_word_zero: assert property (@(posedge clk) disable iff (!rst_n)
                                   !surv_valid && !surv_last |-> {surv_event, surv_cell, surv_pattern, surv_grade, surv_stub_id} == '0);

endmodule
