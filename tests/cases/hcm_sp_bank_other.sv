// Bad case: the bank with the read macro taken as the other of the write
// port's, whose held address picks it while the write port is idle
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

  logic [1:0]  write_hit;
  logic [1:0]  read_hit;
  logic [63:0] macro_data [2];

  for (genvar parity = 0; parity < 2; parity++) begin : half
    assign write_hit[parity] = write_en && write_addr[8] == parity;
    assign read_hit[parity] = read_en && write_addr[8] != parity;

    hcm_sram_1p sram (
      .clk        (clk),
      .write_en   (write_hit[parity]),
      .read_en    (read_hit[parity]),
      .addr       (write_addr[8] == parity ? write_addr[7:0] : read_addr[7:0]),
      .write_data (write_data),
      .read_data  (macro_data[parity])
    );

    // A macro is either written or read in a cycle. The schedule guarantees it
    // in function mode once the bank is out of reset. In scan shift the
    // enables carry scan data, and a write that meets a read then writes
    // through, which is harmless.
    one_port: assert property (@(posedge clk) disable iff (!rst_n || scan_en) !(write_hit[parity] && read_hit[parity]));
  end

  // read of the previous cycle, and the macro that it read
  logic read_done;
  logic read_parity;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_en;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_parity <= 1'b0;
    end else if (read_en) begin
      read_parity <= read_addr[8];
    end
  end

  // Read registers, one gate for each half word. Only the parity multiplexer
  // may go between A_DOUT and these flops, which sit between the two macros'
  // pins of their bit.
  logic [63:0] selected_data;
  logic low_clk;
  logic high_clk;

  assign selected_data = read_parity ? macro_data[1] : macro_data[0];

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
    read_data[31:0] <= selected_data[31:0];
  end

  always_ff @(posedge high_clk) begin
    read_data[63:32] <= selected_data[63:32];
  end

endmodule
