// Merge sequencer.
// When an event's window closes, each of its candidates gets one turn of two
// cycles, in which its own cell and those of its four forward neighbours that
// are in the arrival list are read from the banks. The next turn goes to the
// oldest unturned backward neighbour of the oldest candidate that is not yet
// final, else to that candidate, else to the oldest candidate without a turn,
// so a turn is issued every second cycle. A candidate is final once it and its
// present backward neighbours have had their turns. The final count reaches
// the emitter in step with the kills. Each pipeline register loads only in the
// cycle of its stage's valid bit, behind its own clock gate.

module hcm_merge_seq #(
  parameter int ENTRIES = 24,
  localparam int INDEX_BITS = $clog2(ENTRIES),
  localparam int COUNT_BITS = $clog2(ENTRIES + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // arrival lists
  input  logic [1:0][ENTRIES-1:0][9:0] list_cell,
  input  logic [1:0][ENTRIES-1:0][2:0] list_pattern,
  input  logic [1:0][COUNT_BITS-1:0]   list_count,
  input  logic [1:0][ENTRIES-1:0]      list_valid,
  output logic [1:0]                   list_clear,
  input  logic                         append_valid,
  input  logic                         append_parity,
  input  logic [INDEX_BITS-1:0]        append_index,
  input  logic [9:0]                   append_cell,
  input  logic                         close_valid,
  input  logic                         write_parity,

  // bank read ports
  output logic [3:0]                   bank_read_en,
  output logic [3:0][8:0]              bank_read_addr,

  // turn, in the cycle its first reads are in the read registers
  output logic                         turn_valid,
  output logic                         turn_parity,
  output logic [9:0]                   turn_cell,
  output logic [2:0]                   turn_pattern,
  output logic [1:0]                   turn_bank,
  output logic [3:0]                   turn_present,

  // to the emitter
  output logic                         open_valid,
  output logic                         open_parity,
  output logic [COUNT_BITS-1:0]        open_count,
  output logic                         final_valid,
  output logic                         final_parity,
  output logic [COUNT_BITS-1:0]        final_count
);

  // A decision in cycle d has its last kill in the kill vector in cycle d+7.
  // The final count leaves after six registers and the emitter adds the
  // seventh, so a candidate is never released before its last kill.
  localparam int FINAL_DELAY = 6;

  // Forward neighbours are kept in the order (q,p+1), (q+1,p-1), (q+1,p),
  // (q+1,p+1), and backward ones in the order (q,p-1), (q-1,p+1), (q-1,p),
  // (q-1,p-1).
  typedef struct packed {
    logic [3:0]      exists;
    logic [3:0][9:0] location;
  } neighbours_t;

  function automatic neighbours_t backward_of(input logic [9:0] origin);
    logic [4:0] q;
    logic [4:0] p;
    q = origin[9:5];
    p = origin[4:0];
    backward_of.location[0] = {q, p - 5'd1};
    backward_of.location[1] = {q - 5'd1, p + 5'd1};
    backward_of.location[2] = {q - 5'd1, p};
    backward_of.location[3] = {q - 5'd1, p - 5'd1};
    backward_of.exists[0] = p != 5'd0;
    backward_of.exists[1] = q != 5'd0 && p != 5'd31;
    backward_of.exists[2] = q != 5'd0;
    backward_of.exists[3] = q != 5'd0 && p != 5'd0;
  endfunction

  function automatic neighbours_t forward_of(input logic [9:0] origin);
    logic [4:0] q;
    logic [4:0] p;
    q = origin[9:5];
    p = origin[4:0];
    forward_of.location[0] = {q, p + 5'd1};
    forward_of.location[1] = {q + 5'd1, p - 5'd1};
    forward_of.location[2] = {q + 5'd1, p};
    forward_of.location[3] = {q + 5'd1, p + 5'd1};
    forward_of.exists[0] = p != 5'd31;
    forward_of.exists[1] = q != 5'd31 && p != 5'd0;
    forward_of.exists[2] = q != 5'd31;
    forward_of.exists[3] = q != 5'd31 && p != 5'd31;
  endfunction

  // lowest set bit, with a prefix OR of logarithmic depth
  function automatic logic [ENTRIES-1:0] lowest_one(input logic [ENTRIES-1:0] request);
    logic [ENTRIES-1:0] below;
    below = request << 1;
    for (int step = 1; step < ENTRIES; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~below;
  endfunction

  function automatic logic [ENTRIES-1:0] decode(input logic [INDEX_BITS-1:0] index);
    for (int j = 0; j < ENTRIES; j++) begin
      decode[j] = index == INDEX_BITS'(j);
    end
  endfunction

  // one-hot selects as per-bit OR trees
  function automatic logic [9:0] select_cell(input logic [ENTRIES-1:0] onehot, input logic [ENTRIES-1:0][9:0] table_in);
    logic [ENTRIES-1:0] column;
    for (int b = 0; b < 10; b++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        column[j] = onehot[j] && table_in[j][b];
      end
      select_cell[b] = |column;
    end
  endfunction

  function automatic logic [2:0] select_pattern(input logic [ENTRIES-1:0] onehot, input logic [ENTRIES-1:0][2:0] table_in);
    logic [ENTRIES-1:0] column;
    for (int b = 0; b < 3; b++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        column[j] = onehot[j] && table_in[j][b];
      end
      select_pattern[b] = |column;
    end
  endfunction

  function automatic logic [8:0] address_of(input logic parity, input logic [3:0] q_high, input logic [3:0] p_high);
    return {parity, q_high, p_high};
  endfunction

  // event under merge
  logic                    merge_parity;
  logic [ENTRIES-1:0][9:0] cells;
  logic [ENTRIES-1:0][2:0] patterns;
  logic [COUNT_BITS-1:0]   count;
  logic [ENTRIES-1:0]      present;

  assign cells = list_cell[merge_parity];
  assign patterns = list_pattern[merge_parity];
  assign count = list_count[merge_parity];
  assign present = list_valid[merge_parity];

  // turn selection state
  logic                          active;
  logic                          decide_phase;
  logic [1:0][ENTRIES-1:0]       turn_flags;
  logic [COUNT_BITS-1:0]         issued;
  logic [INDEX_BITS-1:0]         oldest;
  neighbours_t                   oldest_backward;
  neighbours_t                   next_backward;

  logic                          running;
  logic                          decide;
  logic                          turn_go;
  logic                          last_turn;
  logic [ENTRIES-1:0]            turned;
  logic [ENTRIES-1:0]            backward_hit;
  logic [ENTRIES-1:0]            pending;
  logic                          pending_any;
  logic [ENTRIES-1:0]            oldest_onehot;
  logic                          oldest_turned;
  logic                          oldest_final;
  logic [ENTRIES-1:0]            pick;
  logic [COUNT_BITS-1:0]         final_now;
  logic [ENTRIES-1:0]            after_next_onehot;
  logic [9:0]                    after_next_cell;
  logic [9:0]                    preload_first;
  logic [9:0]                    preload_second;
  logic                          drain;

  assign running = close_valid || active;
  assign decide = close_valid || (active && decide_phase);
  assign turn_go = decide && issued != count;
  assign last_turn = turn_go && issued + COUNT_BITS'(1) == count;
  assign turned = turn_flags[merge_parity];

  // unturned backward neighbours of the oldest candidate not yet final
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      logic [3:0] hit;
      for (int r = 0; r < 4; r++) begin
        hit[r] = oldest_backward.exists[r] && cells[j] == oldest_backward.location[r];
      end
      backward_hit[j] = |hit;
    end
  end

  assign pending = backward_hit & present & ~turned;
  assign pending_any = |pending;
  assign oldest_onehot = decode(oldest);
  assign oldest_turned = |(oldest_onehot & turned);
  assign oldest_final = running && oldest_turned && !pending_any;

  // next turn
  always_comb begin
    if (pending_any) begin
      pick = lowest_one(pending);
    end else if (!oldest_turned) begin
      pick = oldest_onehot;
    end else begin
      pick = lowest_one(present & ~turned);
    end
  end

  // backward cells of the candidate after the next one
  assign after_next_onehot = decode(oldest + INDEX_BITS'(2));

  assign after_next_cell = select_cell(after_next_onehot, cells);

  // While idle, the first two entries of the event being written are loaded,
  // including an entry appended in this cycle, so the first decision can be
  // taken in the cycle the window closes.
  always_comb begin
    preload_first = list_cell[write_parity][0];
    preload_second = list_cell[write_parity][1];
    if (append_valid && append_parity == write_parity && append_index == INDEX_BITS'(0)) begin
      preload_first = append_cell;
    end
    if (append_valid && append_parity == write_parity && append_index == INDEX_BITS'(1)) begin
      preload_second = append_cell;
    end
  end

  assign final_now = last_turn ? count : COUNT_BITS'(oldest) + COUNT_BITS'(oldest_final);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      decide_phase <= 1'b0;
    end else begin
      decide_phase <= close_valid ? 1'b0 : !decide_phase;

      if (last_turn) begin
        active <= 1'b0;
      end else if (close_valid) begin
        active <= count != '0;
      end
    end
  end

  // turn flags, one gate per parity
  for (genvar parity = 0; parity < 2; parity++) begin : gen_flags
    logic               flag_clk;
    logic [ENTRIES-1:0] flags;

    hcm_clock_gate flag_gate (
      .clk         (clk),
      .enable      (turn_go && merge_parity == 1'(parity)),
      .test_enable (scan_en),
      .gated_clk   (flag_clk)
    );

    always_ff @(posedge flag_clk or negedge rst_n) begin
      if (!rst_n) begin
        flags <= '0;
      end else begin
        flags <= last_turn ? '0 : turned | pick;
      end
    end

    assign turn_flags[parity] = flags;
  end

  // turn and final counts
  logic count_clk;

  hcm_clock_gate count_gate (
    .clk         (clk),
    .enable      (turn_go || oldest_final),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      oldest <= '0;
    end else begin
      if (last_turn) begin
        issued <= '0;
      end else if (turn_go) begin
        issued <= issued + COUNT_BITS'(1);
      end

      if (last_turn) begin
        oldest <= '0;
      end else if (oldest_final) begin
        oldest <= oldest + INDEX_BITS'(1);
      end
    end
  end

  // backward search
  logic backward_clk;

  hcm_clock_gate backward_gate (
    .clk         (clk),
    .enable      (!running || oldest_final),
    .test_enable (scan_en),
    .gated_clk   (backward_clk)
  );

  always_ff @(posedge backward_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_backward <= '0;
      next_backward <= '0;
    end else if (!running) begin
      oldest_backward <= backward_of(preload_first);
      next_backward <= backward_of(preload_second);
    end else begin
      oldest_backward <= next_backward;
      next_backward <= backward_of(after_next_cell);
    end
  end

  // turn issue
  logic                     issue_valid;
  logic                     issue_last;
  logic [ENTRIES-1:0]       issue_onehot;
  logic                     issue_parity;
  logic [9:0]               issue_cell;
  logic [2:0]               issue_pattern;
  neighbours_t              issue_forward;
  logic [3:0]               issue_present;
  logic [1:0]               issue_bank;
  logic [3:0][8:0]          first_addr;
  logic [3:0]               first_en;
  logic                     issue_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      issue_valid <= turn_go;
      issue_last <= last_turn;
    end
  end

  // The selected candidate is held between turns, so the selects and
  // compares below stay quiet while no turn is issued.
  hcm_clock_gate issue_gate (
    .clk         (clk),
    .enable      (turn_go),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_onehot <= '0;
      issue_parity <= 1'b0;
    end else begin
      issue_onehot <= pick;
      issue_parity <= merge_parity;
    end
  end

  assign issue_cell = select_cell(issue_onehot, cells);
  assign issue_pattern = select_pattern(issue_onehot, patterns);

  assign issue_forward = forward_of(issue_cell);
  assign issue_bank = {issue_cell[5], issue_cell[0]};

  // Forward neighbours in the arrival list. The list of the merge parity
  // does not change during a merge, so this is what the read cycle sees.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [ENTRIES-1:0] hit;
      for (int j = 0; j < ENTRIES; j++) begin
        hit[j] = present[j] && cells[j] == issue_forward.location[r];
      end
      issue_present[r] = issue_forward.exists[r] && |hit;
    end
  end

  // First read cycle: the candidate on its own bank, (q,p+1) on the bank with
  // p[0] flipped, (q+1,p) with q[0] flipped and (q+1,p-1) with both flipped.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      case (2'(b) ^ issue_bank)
        2'd0: begin
          first_addr[b] = address_of(issue_parity, issue_cell[9:6], issue_cell[4:1]);
          first_en[b] = issue_valid;
        end
        2'd1: begin
          first_addr[b] = address_of(issue_parity, issue_forward.location[0][9:6], issue_forward.location[0][4:1]);
          first_en[b] = issue_valid && issue_present[0];
        end
        2'd2: begin
          first_addr[b] = address_of(issue_parity, issue_forward.location[2][9:6], issue_forward.location[2][4:1]);
          first_en[b] = issue_valid && issue_present[2];
        end
        default: begin
          first_addr[b] = address_of(issue_parity, issue_forward.location[1][9:6], issue_forward.location[1][4:1]);
          first_en[b] = issue_valid && issue_present[1];
        end
      endcase
    end
  end

  // second read cycle: (q+1,p+1) on the bank that also held (q+1,p-1)
  logic       second_en;
  logic [1:0] second_bank;
  logic [8:0] second_addr;
  logic [3:0] read_request;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_request[b] = first_en[b] || (second_en && second_bank == 2'(b));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_en <= 1'b0;
      bank_read_en <= '0;
    end else begin
      second_en <= issue_valid && issue_present[3];
      bank_read_en <= read_request;
    end
  end

  // Read addresses, one gate per bank. The gate opens in every issue cycle
  // rather than only for a read, because the presence compare in the read
  // request is too deep to reach the gate's latch in time. An address loaded
  // for a bank that is not read is never used.
  for (genvar b = 0; b < 4; b++) begin : gen_read_addr
    logic       address_clk;
    logic [8:0] address;

    hcm_clock_gate address_gate (
      .clk         (clk),
      .enable      (issue_valid || (second_en && second_bank == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= second_en && second_bank == 2'(b) ? second_addr : first_addr[b];
    end

    assign bank_read_addr[b] = address;
  end

  // first read cycle
  logic        read_valid;
  logic        read_last;
  logic        read_parity;
  logic [9:0]  read_cell;
  logic [2:0]  read_pattern;
  logic [1:0]  read_bank;
  logic [3:0]  read_present;
  logic        read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_last <= issue_last;
    end
  end

  hcm_clock_gate read_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    second_bank <= ~issue_bank;
    second_addr <= address_of(issue_parity, issue_forward.location[3][9:6], issue_forward.location[3][4:1]);
    read_parity <= issue_parity;
    read_cell <= issue_cell;
    read_pattern <= issue_pattern;
    read_bank <= issue_bank;
    read_present <= issue_present;
  end

  // second read cycle
  logic        hold_valid;
  logic        hold_parity;
  logic [9:0]  hold_cell;
  logic [2:0]  hold_pattern;
  logic [1:0]  hold_bank;
  logic [3:0]  hold_present;
  logic        hold_clk;
  logic        turn_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      turn_valid <= 1'b0;
      list_clear <= '0;
    end else begin
      hold_valid <= read_valid;
      turn_valid <= hold_valid;
      for (int parity = 0; parity < 2; parity++) begin
        list_clear[parity] <= read_last && read_parity == 1'(parity);
      end
    end
  end

  hcm_clock_gate hold_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_parity <= read_parity;
    hold_cell <= read_cell;
    hold_pattern <= read_pattern;
    hold_bank <= read_bank;
    hold_present <= read_present;
  end

  hcm_clock_gate turn_gate (
    .clk         (clk),
    .enable      (hold_valid),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    turn_parity <= hold_parity;
    turn_cell <= hold_cell;
    turn_pattern <= hold_pattern;
    turn_bank <= hold_bank;
    turn_present <= hold_present;
  end

  // The merge parity follows the event being written while idle and stays
  // fixed until the last turn has passed its presence check.
  assign drain = issue_last || read_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_parity <= 1'b0;
    end else if (!running && !drain) begin
      merge_parity <= write_parity;
    end
  end

  // emitter start and final counts
  logic [FINAL_DELAY-1:0]                 final_delay_valid;
  logic [FINAL_DELAY-1:0]                 final_delay_parity;
  logic [FINAL_DELAY-1:0][COUNT_BITS-1:0] final_delay_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      final_delay_valid <= '0;
    end else begin
      open_valid <= close_valid;
      final_delay_valid <= {final_delay_valid[FINAL_DELAY-2:0], running};
    end
  end

  always_ff @(posedge clk) begin
    open_parity <= merge_parity;
    open_count <= count;
  end

  // The delay line shifts only while a valid bit is in it.
  logic final_clk;

  hcm_clock_gate final_gate (
    .clk         (clk),
    .enable      (running || |final_delay_valid[FINAL_DELAY-2:0]),
    .test_enable (scan_en),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_delay_parity <= {final_delay_parity[FINAL_DELAY-2:0], merge_parity};
    final_delay_count <= {final_delay_count[FINAL_DELAY-2:0], final_now};
  end

  assign final_valid = final_delay_valid[FINAL_DELAY-1];
  assign final_parity = final_delay_parity[FINAL_DELAY-1];
  assign final_count = final_delay_count[FINAL_DELAY-1];

  // A full event needs at most 48 cycles of turns and three to drain, well
  // inside the 54-cycle window, so a close never meets a merge in progress.
  close_finds_idle: assert property (@(posedge clk) disable iff (!rst_n) !(close_valid && (active || drain)));

  // Presence is taken in the issue cycle and used in the read cycle.
  list_fixed_for_read: assert property (@(posedge clk) disable iff (!rst_n) issue_valid |=> $stable(present) && $stable(cells));

endmodule
