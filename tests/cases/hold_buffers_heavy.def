VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 8 ;
    - logic1 sg13g2_nand2_1 + PLACED ( 10080 7560 ) N ;
    - logic2 sg13g2_nand2_1 + PLACED ( 20160 7560 ) N ;
    - logic3 sg13g2_dfrbp_1 + PLACED ( 30240 7560 ) N ;
    - logic4 sg13g2_dfrbp_1 + PLACED ( 60480 7560 ) N ;
    - hold1 sg13g2_buf_2 + PLACED ( 10080 11340 ) FS ;
    - hold2 sg13g2_buf_2 + PLACED ( 20160 11340 ) FS ;
    - hold3 sg13g2_buf_4 + PLACED ( 30240 11340 ) FS ;
    - FILLER_1 sg13g2_fill_2 + PLACED ( 50400 11340 ) FS ;
END COMPONENTS
END DESIGN
