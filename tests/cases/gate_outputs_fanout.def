VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_outputs_fanout ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1411200 1000620 ) ;
COMPONENTS 13 ;
    - u_regs.clockgate$_1 sg13g2_slgcp_1 + PLACED ( 700800 498960 ) N ;
    - u_regs.value_q\[0\] sg13g2_dfrbpq_1 + PLACED ( 96000 98280 ) N ;
    - u_regs.value_q\[1\] sg13g2_dfrbpq_1 + PLACED ( 499200 98280 ) N ;
    - u_regs.value_q\[2\] sg13g2_dfrbpq_1 + PLACED ( 902400 98280 ) N ;
    - u_regs.value_q\[3\] sg13g2_dfrbpq_1 + PLACED ( 1305600 98280 ) N ;
    - u_regs.value_q\[4\] sg13g2_dfrbpq_1 + PLACED ( 96000 498960 ) N ;
    - u_regs.value_q\[5\] sg13g2_dfrbpq_1 + PLACED ( 499200 498960 ) N ;
    - u_regs.value_q\[6\] sg13g2_dfrbpq_1 + PLACED ( 902400 498960 ) N ;
    - u_regs.value_q\[7\] sg13g2_dfrbpq_1 + PLACED ( 1305600 498960 ) N ;
    - u_regs.value_q\[8\] sg13g2_dfrbpq_1 + PLACED ( 96000 899640 ) N ;
    - u_regs.value_q\[9\] sg13g2_dfrbpq_1 + PLACED ( 499200 899640 ) N ;
    - u_regs.value_q\[10\] sg13g2_dfrbpq_1 + PLACED ( 902400 899640 ) N ;
    - u_regs.value_q\[11\] sg13g2_dfrbpq_1 + PLACED ( 1305600 899640 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 140 500220 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 140 520380 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -140 -140 ) ( 140 140 )
        + PLACED ( 140 540540 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_regs.clockgate$_1 CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_regs.clockgate$_1 GATE ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.clockgate$_1 SCE ) + USE SIGNAL ;
    - u_regs.gated_clk ( u_regs.clockgate$_1 GCLK ) ( u_regs.value_q\[0\] CLK ) ( u_regs.value_q\[1\] CLK )
      ( u_regs.value_q\[2\] CLK ) ( u_regs.value_q\[3\] CLK ) ( u_regs.value_q\[4\] CLK ) ( u_regs.value_q\[5\] CLK )
      ( u_regs.value_q\[6\] CLK ) ( u_regs.value_q\[7\] CLK ) ( u_regs.value_q\[8\] CLK ) ( u_regs.value_q\[9\] CLK )
      ( u_regs.value_q\[10\] CLK ) ( u_regs.value_q\[11\] CLK ) + USE CLOCK ;
END NETS
END DESIGN
