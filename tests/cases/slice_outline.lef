# Outline of the slice, for the channel test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ambr_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.656 BY 136.08 ;
END ambr_slice

END LIBRARY
