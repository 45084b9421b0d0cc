VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149904 170370 ) ;
PINS 2 ;
    - tx_valid + NET tx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 68124 42 ) N ;
    - tx_op[0] + NET tx_op[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + VIA VIA45 ( 0 0 )
        + FIXED ( 68220 42 ) N ;
END PINS
END DESIGN
