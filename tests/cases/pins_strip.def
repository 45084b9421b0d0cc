VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1211760 225990 ) ;
COMPONENTS 8 ;
    - u_slice0 scb_slice + FIXED ( 1728 55620 ) N ;
    - u_slice1 scb_slice + FIXED ( 152928 55620 ) N ;
    - u_slice2 scb_slice + FIXED ( 304128 55620 ) N ;
    - u_slice3 scb_slice + FIXED ( 455328 55620 ) N ;
    - u_slice4 scb_slice + FIXED ( 606528 55620 ) N ;
    - u_slice5 scb_slice + FIXED ( 757728 55620 ) N ;
    - u_slice6 scb_slice + FIXED ( 908928 55620 ) N ;
    - u_slice7 scb_slice
      + FIXED ( 1060128 42390 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -1000 ) ( 20 1000 )
        + FIXED ( 1211740 215500 ) N ;
    - ack_ready + NET ack_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -24 ) ( 120 24 )
        + FIXED ( 120 53964 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -120 -12 ) ( 120 12 )
        + FIXED ( 605388 120 ) W ;
    - pipe_valid + NET pipe_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + POLYGON M4 ( 1211640 21744 ) ( 1211520 21744 ) ( 1211520 21696 ) ( 1211760 21696 ) ( 1211760 21720 ) ( 1211640 21720 )
        + FIXED ( 0 0 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 562428 225870 ) N ;
    - rtx_valid + NET rtx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -120 -12 ) ( 120 12 )
        + FIXED ( 1211640 50220 ) N ;
    - tx_valid + NET tx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 10380 ) N ;
END PINS
END DESIGN
