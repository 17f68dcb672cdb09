VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rxb_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 139.86 BY 69.93 ;
END rxb_port

END LIBRARY
