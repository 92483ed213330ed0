VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
END fakeram_256x64

MACRO fakeram_256x128
  CLASS BLOCK ;
  SIZE 16.72 BY 84.0 ;
END fakeram_256x128

END LIBRARY
