VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1260000 230040 ) ;
COMPONENTS 8 ;
    - u_slice0 scb_slice + FIXED ( 1728 55620 ) N ;
    - u_slice1 scb_slice + FIXED ( 152928 55620 ) N ;
    - u_slice2 scb_slice + FIXED ( 304128 55620 ) N ;
    - u_slice3 scb_slice + FIXED ( 455328 55620 ) N ;
    - u_slice4 scb_slice + FIXED ( 619728 55620 ) N ;
    - u_slice5 scb_slice + FIXED ( 770928 55620 ) N ;
    - u_slice6 scb_slice + FIXED ( 922128 55620 ) N ;
    - u_slice7 scb_slice + FIXED ( 1073328 55620 ) N ;
END COMPONENTS
END DESIGN
