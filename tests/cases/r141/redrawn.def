VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 4000 ) ;
NETS 1 ;
    - n2 ( drv2 Y ) ( s3 A ) ( s2 A ) + USE SIGNAL
      + ROUTED M1 ( 1000 2000 ) VIA12
      NEW M2 ( 1000 2000 ) ( 4500 * )
      NEW M1 ( 4000 2000 ) VIA12
      NEW M2 ( 4500 2000 ) VIA23
      NEW M3 ( 4500 2000 ) ( 4500 1000 )
      NEW M2 ( 4500 1000 ) VIA23
      NEW M2 ( 4500 1000 ) ( 5000 * )
      NEW M1 ( 5000 1000 ) VIA12 ;
END NETS
END DESIGN
