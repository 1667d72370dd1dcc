# Outlines of the partitions at the plan's sizes, with one pin each
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO emt_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 67.000 BY 172.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 33.000 0.000 33.024 0.084 ;
    END
  END clk
END emt_bank

MACRO emt_frontend
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 65.000 BY 90.000 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.000 0.000 32.024 0.084 ;
    END
  END clk
END emt_frontend

END LIBRARY
