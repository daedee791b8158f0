VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ecr_top
  CLASS BLOCK ;
  SIZE 353.916 BY 237.06 ;
  PIN bf_report[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  353.832 10.176 353.916 10.2 ;
        RECT  353.653 10.176 353.832 10.200 ;
    END
  END bf_report[0]
  PIN bf_report[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  353.832 10.272 353.916 10.296 ;
    END
  END bf_report[10]
END ecr_top

END LIBRARY
