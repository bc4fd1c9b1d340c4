VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN blk 0 0 ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.0 0 1.024 2.16 ;
    END
  END a
  PIN b
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.0 0 3.024 2.16 ;
    END
  END b
  OBS
    LAYER M5 ;
     RECT  1.0 0.5 1.024 0.8 ;
     RECT  1.049 0 1.073 2.4 ;
     RECT  3.048 2.12 3.072 2.4 ;
    LAYER M4 ;
     RECT  0 2.5 10 10 ;
  END
END blk

END LIBRARY
