VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 4000 ) ;
NETS 1 ;
    - branch_0 ( PIN kept_branch_0 ) ( s2 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 2000 ) ( 4000 * )
      NEW M2 ( 3500 2000 ) VIA23
      NEW M3 ( 3500 2000 ) ( 3500 1000 )
      NEW M2 ( 3500 1000 ) VIA23
      NEW M2 ( 3500 1000 ) ( 5000 * )
      NEW M1 ( 5000 1000 ) VIA12 ;
END NETS
END DESIGN
