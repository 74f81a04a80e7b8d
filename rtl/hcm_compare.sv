// Comparator array.
// In the first read cycle of a turn the candidate's record is compared with
// three forward neighbours at once, and in the second cycle with the fourth.
// Two present neighbours overlap when they share at least merge_shared stubs,
// and the worse of an overlapping pair is set in the kill vector of the
// event's parity. The candidate's own record leaves here for the emit buffer.
// The held record and the lane results load once a turn, and a kill vector
// takes the clock only when it is set or cleared.

module hcm_compare #(
  parameter int ENTRIES = 24,
  localparam int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // bank read registers
  input  logic [3:0][63:0]        read_data,

  // turn in its first read cycle
  input  logic                    turn_valid,
  input  logic                    turn_parity,
  input  logic [9:0]              turn_cell,
  input  logic [2:0]              turn_pattern,
  input  logic [1:0]              turn_bank,
  input  logic [3:0]              turn_present,

  input  logic [2:0]              merge_shared,

  // kill vectors by event parity
  input  logic [1:0]              kill_clear,
  output logic [1:0][ENTRIES-1:0] kill_vector,

  // candidate record for the emit buffer
  output logic                    entry_valid,
  output logic                    entry_parity,
  output logic [INDEX_BITS-1:0]   entry_index,
  output logic [9:0]              entry_cell,
  output logic [2:0]              entry_pattern,
  output logic [3:0]              entry_grade,
  output logic [47:0]             entry_ids
);

  // record without its spare bit 63
  typedef struct packed {
    logic [4:0]  tag;
    logic [3:0]  grade;
    logic [5:0]  mask;
    logic [47:0] ids;
  } record_t;

  // six-bit population count as two three-bit sums
  function automatic logic [2:0] ones(input logic [5:0] bits);
    logic [1:0] low;
    logic [1:0] high;
    low = 2'(bits[0]) + 2'(bits[1]) + 2'(bits[2]);
    high = 2'(bits[3]) + 2'(bits[4]) + 2'(bits[5]);
    return 3'(low) + 3'(high);
  endfunction

  function automatic logic [2:0] shared_stubs(input logic [5:0] first_mask, input logic [47:0] first_ids,
                                              input logic [5:0] second_mask, input logic [47:0] second_ids);
    logic [5:0] same;
    for (int k = 0; k < 6; k++) begin
      same[k] = first_mask[k] && second_mask[k] && first_ids[8*k +: 8] == second_ids[8*k +: 8];
    end
    return ones(same);
  endfunction

  // A forward neighbour always has the higher cell address, so it is the
  // worse one when grade and layer count are equal.
  function automatic logic neighbour_worse(input logic [3:0] candidate_grade, input logic [5:0] candidate_mask,
                                           input logic [3:0] neighbour_grade, input logic [5:0] neighbour_mask);
    logic same_grade;
    same_grade = neighbour_grade == candidate_grade;
    return neighbour_grade > candidate_grade || (same_grade && ones(neighbour_mask) <= ones(candidate_mask));
  endfunction

  // first read cycle: (q,p+1), (q+1,p-1) and (q+1,p)
  record_t          candidate;
  record_t [2:0]    neighbour;

  assign candidate = read_data[turn_bank][62:0];
  assign neighbour[0] = read_data[turn_bank ^ 2'd1][62:0];
  assign neighbour[1] = read_data[turn_bank ^ 2'd3][62:0];
  assign neighbour[2] = read_data[turn_bank ^ 2'd2][62:0];

  logic                       held_valid;
  logic                       held_parity;
  logic [INDEX_BITS-1:0]      held_index;
  logic [9:0]                 held_cell;
  logic [2:0]                 held_pattern;
  logic [1:0]                 held_bank;
  logic                       held_fourth;
  logic [3:0]                 held_grade;
  logic [5:0]                 held_mask;
  logic [47:0]                held_ids;
  logic [2:0]                 lane_valid;
  logic [2:0][2:0]            lane_shared;
  logic [2:0]                 lane_worse;
  logic [2:0][INDEX_BITS-1:0] lane_tag;
  logic                       held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      lane_valid <= '0;
    end else begin
      held_valid <= turn_valid;
      for (int lane = 0; lane < 3; lane++) begin
        lane_valid[lane] <= turn_valid && turn_present[lane];
      end
    end
  end

  hcm_clock_gate held_gate (
    .clk         (clk),
    .enable      (turn_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // A tag is always below ENTRIES, so only its low INDEX_BITS are kept.
  always_ff @(posedge held_clk) begin
    held_parity <= turn_parity;
    held_index <= INDEX_BITS'(candidate.tag);
    held_cell <= turn_cell;
    held_pattern <= turn_pattern;
    held_bank <= turn_bank;
    held_fourth <= turn_present[3];
    held_grade <= candidate.grade;
    held_mask <= candidate.mask;
    held_ids <= candidate.ids;
    for (int lane = 0; lane < 3; lane++) begin
      lane_shared[lane] <= shared_stubs(candidate.mask, candidate.ids, neighbour[lane].mask, neighbour[lane].ids);
      lane_worse[lane] <= neighbour_worse(candidate.grade, candidate.mask, neighbour[lane].grade, neighbour[lane].mask);
      lane_tag[lane] <= INDEX_BITS'(neighbour[lane].tag);
    end
  end

  assign entry_valid = held_valid;
  assign entry_parity = held_parity;
  assign entry_index = held_index;
  assign entry_cell = held_cell;
  assign entry_pattern = held_pattern;
  assign entry_grade = held_grade;
  assign entry_ids = held_ids;

  // second read cycle: (q+1,p+1) against the held candidate
  record_t               fourth;
  logic                  fourth_valid;
  logic                  fourth_parity;
  logic [INDEX_BITS-1:0] fourth_index;
  logic [2:0]            fourth_shared;
  logic                  fourth_worse;
  logic [INDEX_BITS-1:0] fourth_tag;
  logic                  fourth_clk;

  assign fourth = read_data[~held_bank][62:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fourth_valid <= 1'b0;
    end else begin
      fourth_valid <= held_valid && held_fourth;
    end
  end

  hcm_clock_gate fourth_gate (
    .clk         (clk),
    .enable      (held_valid),
    .test_enable (scan_en),
    .gated_clk   (fourth_clk)
  );

  always_ff @(posedge fourth_clk) begin
    fourth_parity <= held_parity;
    fourth_index <= held_index;
    fourth_shared <= shared_stubs(held_mask, held_ids, fourth.mask, fourth.ids);
    fourth_worse <= neighbour_worse(held_grade, held_mask, fourth.grade, fourth.mask);
    fourth_tag <= INDEX_BITS'(fourth.tag);
  end

  // kill decisions
  logic [2:0]              lane_overlap;
  logic                    fourth_overlap;
  logic [1:0][ENTRIES-1:0] kill_set;

  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      lane_overlap[lane] = lane_valid[lane] && lane_shared[lane] >= merge_shared;
    end
    fourth_overlap = fourth_valid && fourth_shared >= merge_shared;
  end

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        kill_set[parity][j] = 1'b0;
        for (int lane = 0; lane < 3; lane++) begin
          if (lane_overlap[lane] && held_parity == 1'(parity)) begin
            kill_set[parity][j] = kill_set[parity][j] | (lane_worse[lane] ? lane_tag[lane] == INDEX_BITS'(j) : held_index == INDEX_BITS'(j));
          end
        end
        if (fourth_overlap && fourth_parity == 1'(parity)) begin
          kill_set[parity][j] = kill_set[parity][j] | (fourth_worse ? fourth_tag == INDEX_BITS'(j) : fourth_index == INDEX_BITS'(j));
        end
      end
    end
  end

  // kill vectors, one gate per parity
  for (genvar parity = 0; parity < 2; parity++) begin : gen_kill
    logic               set_any;
    logic               kill_clk;
    logic [ENTRIES-1:0] kills;

    // Every overlap sets a bit, so the overlaps give the enable without an OR over the set vector.
    assign set_any = (|lane_overlap && held_parity == 1'(parity)) || (fourth_overlap && fourth_parity == 1'(parity));

    hcm_clock_gate kill_gate (
      .clk         (clk),
      .enable      (kill_clear[parity] || set_any),
      .test_enable (scan_en),
      .gated_clk   (kill_clk)
    );

    always_ff @(posedge kill_clk or negedge rst_n) begin
      if (!rst_n) begin
        kills <= '0;
      end else begin
        kills <= (kill_clear[parity] ? '0 : kills) | kill_set[parity];
      end
    end

    assign kill_vector[parity] = kills;
  end

endmodule
