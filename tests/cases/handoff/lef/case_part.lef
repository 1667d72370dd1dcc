# An abstract whose macro is not named after its file
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO other_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 2.16 BY 2.16 ;
  PIN d
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 1.000 0.200 1.024 ;
    END
  END d
END other_part

END LIBRARY
