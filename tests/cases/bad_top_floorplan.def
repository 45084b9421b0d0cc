VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1560330 188620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 28895 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 28895 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 0 55350 N DO 28895 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 3929 STEP 48 LAYER M4 ;
TRACKS Y 16 DO 2947 STEP 64 LAYER M6 ;
COMPONENTS 8 ;
    - u_slice0 scb_slice + FIXED ( 4752 55620 ) N ;
    - u_slice1 scb_slice + FIXED ( 199152 55620 ) N ;
    - u_slice2 scb_slice + FIXED ( 393552 55620 ) N ;
    - u_slice3 scb_slice + FIXED ( 587952 55620 ) N ;
    - u_slice4 scb_slice + FIXED ( 782352 55620 ) N ;
    - u_slice5 scb_slice + FIXED ( 976752 55620 ) N ;
    - u_slice6 scb_slice + FIXED ( 1171152 55620 ) N ;
    - u_slice7 scb_slice + FIXED ( 1385552 55620 ) N ;
END COMPONENTS
PINS 4 ;
    - ack_cum[0] + NET ack_cum[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 700000 188500 ) N ;
    - tx_valid + NET tx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 30012 ) N ;
    - rtx_valid + NET rtx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 1560210 30012 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 780012 120 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED M8 1600 + SHAPE STRIPE ( 0 6800 ) ( 1560330 * )
      NEW M9 1600 + SHAPE STRIPE ( 10800 0 ) ( * 188620 ) + USE POWER ;
END SPECIALNETS
END DESIGN
