VERSION 5.8 ;
MACRO scb_slice
  CLASS BLOCK ;
  SIZE 190.000 BY 133.000 ;
END scb_slice
END LIBRARY
