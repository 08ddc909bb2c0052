VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topmetal2_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 50000 0 ) N ;
END PINS
NETS 1 ;
    - data ( PIN data )
      + ROUTED Metal2 ( 50000 0 ) ( 50000 20000 )
      NEW TopMetal2 ( 10000 20000 ) ( 90000 20000 ) ;
END NETS
END DESIGN
