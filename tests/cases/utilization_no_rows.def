VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN harrisite_tap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_buffer sg13g2_buf_2 + PLACED ( 20160 22680 ) N ;
    - u_inverter sg13g2_inv_1 + PLACED ( 30240 22680 ) N ;
END COMPONENTS
END DESIGN
