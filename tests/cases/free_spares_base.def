# One spare cluster, every spare free, for the free-spare check (written by hand)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hcm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2327520 1663200 ) ;
COMPONENTS 8 ;
    - _100_ sg13g2_nand2_1 + PLACED ( 400000 820260 ) FS ;
    - spare_07_buf_4 sg13g2_buf_4 + FIXED ( 418080 820260 ) FS ;
    - spare_07_dff_0 sg13g2_sdfrbp_1 + FIXED ( 415200 827820 ) FS ;
    - spare_07_gate sg13g2_slgcp_1 + FIXED ( 416160 831600 ) N ;
    - spare_07_nand2_0 sg13g2_nand2_1 + FIXED ( 410880 831600 ) N ;
    - spare_07_nor2_0 sg13g2_nor2_1 + FIXED ( 414720 824040 ) N ;
    - spare_07_tiehi_0 sg13g2_tiehi + FIXED ( 412320 820260 ) FS ;
    - spare_07_tielo_0 sg13g2_tielo + FIXED ( 415200 842940 ) FS ;
END COMPONENTS
NETS 4 ;
    - _200_ ( _100_ Y ) ( spare_07_dff_0 SCD ) + USE SIGNAL ;
    - spare_07_gclk ( spare_07_gate GCLK ) ( spare_07_dff_0 CLK ) + USE CLOCK ;
    - spare_07_high_0 ( spare_07_tiehi_0 L_HI ) ( spare_07_nand2_0 A ) ( spare_07_nand2_0 B ) + USE SIGNAL ;
    - spare_07_low_0 ( spare_07_tielo_0 L_LO ) ( spare_07_dff_0 D ) ( spare_07_nor2_0 A ) ( spare_07_nor2_0 B ) ( spare_07_buf_4 A ) + USE SIGNAL ;
END NETS
END DESIGN
