VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 149904 174420 ) ;
COMPONENTS 9 ;
    - u_ram0 fakeram_256x128 + FIXED ( 0 90384 ) FN ;
    - u_ram1 fakeram_256x128 + FIXED ( 38720 90384 ) N ;
    - u_ram2 fakeram_256x128 + FIXED ( 55440 90384 ) FN ;
    - u_ram3 fakeram_256x128 + FIXED ( 94160 90384 ) N ;
    - u_ram4 fakeram_256x128 + FIXED ( 110880 90384 ) FN ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 20000 270 ) FS ;
    - u_gate NAND2xp5_ASAP7_75t_SL + PLACED ( 30000 270 ) FS ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - u_fill FILLER_ASAP7_75t_L + PLACED ( 40000 0 ) N ;
END COMPONENTS
END DESIGN
