VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN blk 0 0 ;
  SIZE 10 BY 10 ;
  OBS
    LAYER M6 ;
     RECT  0 0 10 10 ;
  END
END blk

END LIBRARY
