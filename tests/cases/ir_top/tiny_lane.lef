VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tiny_lane
  FOREIGN tiny_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 20.736 BY 9.216 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 2.32 19.656 2.352 ;
    END
    PORT
      LAYER M6 ;
        RECT  1.08 6.928 19.656 6.96 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 2.384 19.656 2.416 ;
    END
    PORT
      LAYER M6 ;
        RECT  1.08 6.992 19.656 7.024 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20.736 9.216 ;
    LAYER M2 ;
      RECT 0 0 20.736 9.216 ;
    LAYER M3 ;
      RECT 0 0 20.736 9.216 ;
    LAYER M4 ;
      RECT 0 0 20.736 9.216 ;
  END
END tiny_lane

END LIBRARY
