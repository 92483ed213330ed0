VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.486 BY 0.27 ;
END BUFx2_ASAP7_75t_R

MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.296 BY 0.27 ;
END SDFHx1_ASAP7_75t_R

MACRO datapath_stand_in
  CLASS CORE ;
  SIZE 94.0 BY 38.88 ;
END datapath_stand_in

END LIBRARY
