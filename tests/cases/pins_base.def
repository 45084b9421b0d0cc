VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1211760 239220 ) ;
COMPONENTS 9 ;
    - u_slice0 scb_slice + FIXED ( 1728 55620 ) N ;
    - u_slice1 scb_slice + FIXED ( 152928 55620 ) N ;
    - u_slice2 scb_slice + FIXED ( 304128 55620 ) N ;
    - u_slice3 scb_slice + FIXED ( 455328 55620 ) N ;
    - u_slice4 scb_slice + FIXED ( 606528 55620 ) N ;
    - u_slice5 scb_slice + FIXED ( 757728 55620 ) N ;
    - u_slice6 scb_slice + FIXED ( 908928 55620 ) N ;
    - u_slice7 scb_slice + FIXED ( 1060128 55620 ) N ;
    - u_regs/u_ack_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 562356 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -1000 ) ( 20 1000 )
        + LAYER M8 ( -20 -13500 ) ( 20 -11500 )
        + FIXED ( 1211740 228000 ) N ;
    - ack_ready + NET ack_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 53964 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 605388 120 ) N ;
    - pipe_valid + NET pipe_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + POLYGON M4 ( -120 -12 ) ( 120 -12 ) ( 120 12 ) ( 0 12 ) ( 0 36 ) ( -120 36 )
        + FIXED ( 1211640 21708 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 562428 239100 ) N ;
    - rtx_valid + NET rtx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 1211640 50220 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 605772 120 ) N ;
    - tx_valid + NET tx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 10188 ) N ;
END PINS
END DESIGN
