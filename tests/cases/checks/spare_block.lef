VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO spare_block
  FOREIGN spare_block 0 0 ;
  CLASS BLOCK ;
  SIZE 4.32 BY 1.08 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 0.5 0.2 0.524 ;
    END
  END a
END spare_block

END LIBRARY
