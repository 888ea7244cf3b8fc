VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO wgu_partition
  CLASS BLOCK ;
  FOREIGN wgu_partition 0 0 ;
  SIZE 174.96 BY 136.08 ;
  PIN drain_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 60.000 0.084 60.024 ;
    END
  END drain_valid
  PIN act_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 70.000 0.084 70.024 ;
    END
  END act_in_valid
  OBS
    LAYER M1 ;
      RECT 0.5 0.5 174.46 135.58 ;
  END
END wgu_partition

END LIBRARY
