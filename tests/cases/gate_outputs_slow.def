VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_outputs_slow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 201600 211680 ) ;
COMPONENTS 10 ;
    - u_regs.clockgate$_2 sg13g2_slgcp_1 + PLACED ( 100800 98280 ) N ;
    - u_regs.gate_buffer sg13g2_buf_4 + PLACED ( 110400 98280 ) N ;
    - u_regs.count_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 96000 105840 ) N ;
    - u_regs.count_q\[1\] sg13g2_dfrbpq_1 + PLACED ( 105600 105840 ) N ;
    - u_regs.count_q\[2\] sg13g2_dfrbpq_1 + PLACED ( 115200 105840 ) N ;
    - u_regs.count_q\[3\] sg13g2_dfrbpq_1 + PLACED ( 124800 105840 ) N ;
    - u_regs.count_q\[4\] sg13g2_dfrbpq_1 + PLACED ( 96000 113400 ) N ;
    - u_regs.count_q\[5\] sg13g2_dfrbpq_1 + PLACED ( 105600 113400 ) N ;
    - u_regs.count_q\[6\] sg13g2_dfrbpq_1 + PLACED ( 115200 113400 ) N ;
    - u_regs.count_q\[7\] sg13g2_dfrbpq_1 + PLACED ( 124800 113400 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 140 98280 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 140 102060 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 140 105840 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_regs.clockgate$_2 CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_regs.clockgate$_2 GATE ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.clockgate$_2 SCE ) + USE SIGNAL ;
    - u_regs.gated_clk ( u_regs.clockgate$_2 GCLK ) ( u_regs.gate_buffer A ) + USE CLOCK ;
    - u_regs.gated_clk_leaf ( u_regs.gate_buffer X )
      ( u_regs.count_q\[0\] CLK ) ( u_regs.count_q\[1\] CLK ) ( u_regs.count_q\[2\] CLK ) ( u_regs.count_q\[3\] CLK )
      ( u_regs.count_q\[4\] CLK ) ( u_regs.count_q\[5\] CLK ) ( u_regs.count_q\[6\] CLK ) ( u_regs.count_q\[7\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
