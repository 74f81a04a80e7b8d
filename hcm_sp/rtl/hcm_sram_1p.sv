// Single-port 256x64 SRAM wrapper

module hcm_sram_1p (
  input  logic        clk,
  input  logic        write_en,
  input  logic        read_en,
  input  logic [7:0]  addr,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // BIST inputs inactive, bit masks all ones, DLY pin high as the datasheet requires
  RM_IHPSG13_1P_256x64_c2_bm_bist sram (
    .A_CLK       (clk),
    .A_MEN       (write_en | read_en),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
