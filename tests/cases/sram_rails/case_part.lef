VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO case_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 30 ;
END case_part

END LIBRARY
