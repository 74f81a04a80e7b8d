// One bank: two macros side by side with a common address, 64-bit word.
// The macros run on the ungated clock. Each macro's read register sits at its
// B_DOUT pins behind its own clock gate, which opens only in the cycle after
// the bank was read, so the register loads the new word once and holds it.

module hcm_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_en,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  hcm_sram_2p low_half (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[31:0]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (macro_data[31:0])
  );

  hcm_sram_2p high_half (
    .clk        (clk),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data[63:32]),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (macro_data[63:32])
  );

  // read of the previous cycle
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_en;
    end
  end

  // Read registers, one gate per macro. No logic may go between B_DOUT and
  // these flops, because clock-to-DOUT leaves less than a nanosecond of the period.
  logic low_clk;
  logic high_clk;

  hcm_clock_gate low_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  hcm_clock_gate high_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    read_data[31:0] <= macro_data[31:0];
  end

  always_ff @(posedge high_clk) begin
    read_data[63:32] <= macro_data[63:32];
  end

  // port A and port B never meet on one address
  write_read_apart: assert property (@(posedge clk) !(write_en && read_en && write_addr == read_addr));

endmodule
