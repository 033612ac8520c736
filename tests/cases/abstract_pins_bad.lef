# Bad input for scripts/abstract_pins.py: one obstruction rectangle
# touches the metal of two pins, which a clean layout never draws, so the
# script must stop.
VERSION 5.8 ;
MACRO bad_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.000 0 1.024 0.288 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.096 0 1.120 0.288 ;
    END
  END b
  OBS
      LAYER M5 ;
        RECT  1.000 0 1.024 0.323 ;
        RECT  1.000 0.300 1.120 0.330 ;
        RECT  1.096 0 1.120 0.323 ;
  END
END bad_block
END LIBRARY
