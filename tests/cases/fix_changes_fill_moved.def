# Twenty standard cells and fill, one fill cell moved: a metal-only change may move none
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_changes ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80640 7560 ) ;
COMPONENTS 22 ;
    - logic_0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - logic_1 sg13g2_buf_2 + PLACED ( 1920 0 ) N ;
    - logic_2 sg13g2_inv_1 + PLACED ( 3840 0 ) N ;
    - logic_3 sg13g2_a21oi_1 + PLACED ( 5760 0 ) N ;
    - logic_4 sg13g2_nor2_1 + PLACED ( 7680 0 ) N ;
    - logic_5 sg13g2_nand2_1 + PLACED ( 9600 0 ) N ;
    - logic_6 sg13g2_buf_2 + PLACED ( 11520 0 ) N ;
    - logic_7 sg13g2_inv_1 + PLACED ( 13440 0 ) N ;
    - logic_8 sg13g2_a21oi_1 + PLACED ( 15360 0 ) N ;
    - logic_9 sg13g2_nor2_1 + PLACED ( 17280 0 ) N ;
    - logic_10 sg13g2_nand2_1 + PLACED ( 19200 0 ) N ;
    - logic_11 sg13g2_buf_2 + PLACED ( 21120 0 ) N ;
    - logic_12 sg13g2_inv_1 + PLACED ( 23040 0 ) N ;
    - logic_13 sg13g2_a21oi_1 + PLACED ( 24960 0 ) N ;
    - logic_14 sg13g2_nor2_1 + PLACED ( 26880 0 ) N ;
    - logic_15 sg13g2_nand2_1 + PLACED ( 28800 0 ) N ;
    - logic_16 sg13g2_buf_2 + PLACED ( 30720 0 ) N ;
    - logic_17 sg13g2_inv_1 + PLACED ( 32640 0 ) N ;
    - logic_18 sg13g2_a21oi_1 + PLACED ( 34560 0 ) N ;
    - logic_19 sg13g2_nor2_1 + PLACED ( 36480 0 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 0 3780 ) N ;
    - FILLER_0_1 sg13g2_fill_8 + PLACED ( 7680 3780 ) N ;
END COMPONENTS
END DESIGN
