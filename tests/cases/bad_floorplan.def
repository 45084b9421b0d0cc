VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 121080 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_ram0 fakeram_256x128 + FIXED ( 3240 36000 ) FN ;
    - u_ram1 fakeram_256x128 + FIXED ( 40000 36000 ) FS ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 10000 5000 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 12000 5000 ) N ;
    - u_flop2 DFFHQNx1_ASAP7_75t_L + PLACED ( 14000 5000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 21000 35000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -24 0 ) ( 24 100 )
        + PLACED ( 30000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 31000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -9 0 ) ( 9 100 )
        + PLACED ( 32000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 0 ) ( 9 100 )
        + PLACED ( 62160 60000 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -500 -100 ) ( 500 100 )
        + FIXED ( 30000 60000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -500 -100 ) ( 500 100 )
        + FIXED ( 30000 62000 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_flop0 SI ) ;
    - scan_en ( PIN scan_en ) ( u_flop0 SE ) ;
    - chain0 ( u_flop0 QN ) ( u_buffer A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_flop1 QN ) ;
END NETS
END DESIGN
