VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO scb_slice
  FOREIGN scb_slice 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 149.904 BY 174.42 ;
END scb_slice

END LIBRARY
