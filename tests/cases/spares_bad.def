VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hcm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
COMPONENTS 19 ;
    - spare_00_dff_0 sg13g2_sdfrbp_1 + PLACED ( 100000 100000 ) N ;
    - spare_00_dff_1 sg13g2_sdfrbp_1 + PLACED ( 120000 100000 ) N ;
    - spare_00_gate sg13g2_slgcp_1 + PLACED ( 140000 100000 ) N ;
    - spare_00_nand2_0 sg13g2_nand2_1 + PLACED ( 100000 103780 ) FS ;
    - spare_00_nand2_1 sg13g2_nand2_1 + PLACED ( 102400 103780 ) FS ;
    - spare_00_nor2_0 sg13g2_nor2_1 + PLACED ( 104800 103780 ) FS ;
    - spare_00_nor2_1 sg13g2_nor2_1 + PLACED ( 107200 103780 ) FS ;
    - spare_00_inv_0 sg13g2_inv_1 + PLACED ( 109600 103780 ) FS ;
    - spare_00_inv_1 sg13g2_inv_1 + PLACED ( 111520 103780 ) FS ;
    - spare_00_mux2 sg13g2_mux2_1 + PLACED ( 113440 103780 ) FS ;
    - spare_00_a21oi sg13g2_a21oi_1 + PLACED ( 118720 103780 ) FS ;
    - spare_00_o21ai sg13g2_o21ai_1 + PLACED ( 121600 103780 ) FS ;
    - spare_00_xor2 sg13g2_xor2_1 + PLACED ( 124480 103780 ) FS ;
    - spare_00_buf_4 sg13g2_buf_4 + PLACED ( 128800 103780 ) FS ;
    - spare_00_buf_8 sg13g2_buf_8 + PLACED ( 133120 103780 ) FS ;
    - spare_00_tiehi_0 sg13g2_tiehi + PLACED ( 140000 103780 ) FS ;
    - shared_tie sg13g2_tielo + PLACED ( 142400 103780 ) FS ;
    - far_logic sg13g2_nand2_1 + PLACED ( 900000 300000 ) N ;
    - clock_buffer sg13g2_buf_4 + PLACED ( 150000 100000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock_net ( clock_buffer X ) ( spare_00_gate CLK ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( far_logic A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( spare_00_gate SCE ) ( spare_00_dff_0 SCE ) ( spare_00_dff_1 SCE ) + USE SIGNAL ;
    - spare_00_gclk ( spare_00_gate GCLK ) ( spare_00_dff_0 CLK ) ( spare_00_dff_1 CLK ) + USE SIGNAL ;
    - spare_00_high ( spare_00_tiehi_0 L_HI ) ( spare_00_dff_0 RESET_B ) ( spare_00_dff_1 RESET_B )
      ( spare_00_nand2_0 A ) ( spare_00_nand2_0 B ) ( spare_00_nand2_1 A ) ( spare_00_nand2_1 B )
      ( spare_00_o21ai A1 ) ( spare_00_o21ai A2 ) ( spare_00_o21ai B1 ) + USE SIGNAL ;
    - shared_low ( shared_tie L_LO ) ( spare_00_gate GATE ) ( far_logic B )
      ( spare_00_dff_0 D ) ( spare_00_dff_1 D ) ( spare_00_nor2_0 A ) ( spare_00_nor2_0 B )
      ( spare_00_nor2_1 A ) ( spare_00_nor2_1 B ) ( spare_00_inv_0 A ) ( spare_00_inv_1 A )
      ( spare_00_mux2 A0 ) ( spare_00_mux2 A1 ) ( spare_00_mux2 S ) ( spare_00_a21oi A1 )
      ( spare_00_a21oi A2 ) ( spare_00_a21oi B1 ) ( spare_00_xor2 A ) ( spare_00_xor2 B )
      ( spare_00_buf_4 A ) ( spare_00_buf_8 A ) + USE SIGNAL ;
END NETS
END DESIGN
