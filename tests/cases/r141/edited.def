VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 4000 ) ;
NETS 3 ;
    - n1 ( drv1 Y ) ( s1 A ) + USE SIGNAL
      + ROUTED M1 ( 1000 1000 ) VIA12
      NEW M2 ( 1000 1000 ) ( 3000 * )
      NEW M1 ( 3000 1000 ) VIA12
      NEW M2 ( 3000 1000 ) ( 5000 * )
      NEW M1 ( 5000 1000 ) VIA12 ;
    - n2 ( drv2 Y ) ( s3 A ) ( s2 A ) + USE SIGNAL
      + ROUTED M1 ( 1000 2000 ) VIA12
      NEW M2 ( 1000 2000 ) ( 4000 * )
      NEW M1 ( 4000 2000 ) VIA12 ;
    - n3 ( drv3 Y ) ( s4 A ) ( s5 A ) + USE SIGNAL
      + ROUTED M1 ( 1000 3000 ) VIA12
      NEW M2 ( 1000 3000 ) ( 3000 * )
      NEW M1 ( 3000 3000 ) VIA12
      NEW M1 ( 3000 3000 ) ( 3000 3500 )
      NEW M1 ( 3000 3500 ) VIA12
      NEW M2 ( 3000 3500 ) ( 5000 * )
      NEW M1 ( 5000 3500 ) VIA12 ;
END NETS
END DESIGN
