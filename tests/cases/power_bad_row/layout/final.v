module hcm (clk,
    rst_n,
    scan_en,
    scan_in,
    load,
    data,
    result);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input load;
 input data;
 output result;

 wire clknet_0_clk;
 wire gated_clk;
 wire _1_;
 wire _2_;
 wire \unit_a.value[0] ;

 sg13g2_buf_8 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_slgcp_1 \unit_a.gate.gate_cell  (.GATE(load),
    .SCE(scan_en),
    .CLK(clknet_0_clk),
    .GCLK(gated_clk));
 sg13g2_sdfrbpq_1 \unit_a.value[0]$_DFF_P_  (.Q(\unit_a.value[0] ),
    .CLK(gated_clk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(_1_),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \unit_b.count[0]$_DFF_P_  (.Q(result),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(\unit_a.value[0] ),
    .D(_2_),
    .SCE(scan_en));
 sg13g2_inv_1 _3_ (.A(data),
    .Y(_1_));
 sg13g2_inv_1 _4_ (.A(\unit_a.value[0] ),
    .Y(_2_));
 RM_IHPSG13_2P_512x32_c2_bm_bist \unit_c.sram  (.A_CLK(clknet_0_clk),
    .A_DIN({\unit_a.value[0] }));
endmodule
