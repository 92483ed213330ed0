VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dqc_lane
  CLASS BLOCK ;
  FOREIGN dqc_lane 0 0 ;
  ORIGIN 0 0 ;
  SIZE 154.44 BY 99.63 ;
  SYMMETRY X Y ;
  PIN load_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 154.14 6.4 154.44 6.432 ;
    END
  END load_data[0]
  PIN load_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 154.14 7.68 154.44 7.712 ;
    END
  END load_data[1]
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 154.14 38.4 154.44 38.432 ;
    END
  END result_data[0]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 154.14 39.68 154.44 39.712 ;
    END
  END result_data[1]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 154.14 86.4 154.44 86.424 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 154.14 87.84 154.44 87.864 ;
    END
  END scan_en
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 154.14 89.6 154.44 89.632 ;
    END
    PORT
      LAYER M6 ;
        RECT 153.54 89.6 153.84 89.632 ;
    END
  END clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 154.14 89.28 154.44 89.304 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 154.14 90.88 154.44 90.912 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 154.14 91.2 154.44 91.224 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 154.14 92.16 154.44 92.192 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 154.14 93.12 154.44 93.144 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 154.14 93.44 154.44 93.472 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 154.14 95.04 154.44 95.064 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 154.14 95.36 154.44 95.392 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 0.5 153.36 0.788 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 3.2 153.36 3.488 ;
    END
  END VSS
  OBS
    LAYER M4 ;
      RECT 1.08 1.1 153.36 98.5 ;
  END
END dqc_lane

END LIBRARY
