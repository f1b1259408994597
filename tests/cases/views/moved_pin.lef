VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

# in_valid stands on the north edge on M5, where the floorplan has it on the west edge on M4 or M6.
MACRO gotland_lb
  FOREIGN gotland_lb 0 0 ;
  CLASS BLOCK ;
  SIZE 249.048 BY 124.47 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.032 124.342 40.056 124.47 ;
    END
  END in_valid
  PIN out0_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.688 124.342 26.712 124.47 ;
    END
  END out0_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  242 2.151 242.288 122.319 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  241.616 2.151 241.904 122.319 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 249.048 124.47 ;
    LAYER M2 ;
     RECT  0 0 249.048 124.47 ;
    LAYER M3 ;
     RECT  0 0 249.048 124.47 ;
    LAYER M4 ;
     RECT  0 0 249.048 124.47 ;
    LAYER M5 ;
     RECT  0 0 249.048 124.47 ;
    LAYER M6 ;
     RECT  0 0 249.048 124.47 ;
    LAYER M7 ;
     RECT  0 0 249.048 124.47 ;
  END
END gotland_lb
END LIBRARY
