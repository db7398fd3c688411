VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 30 BY 12 ;
  PIN n0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.964 11.916 2.988 12 ;
    END
  END n0
  PIN n1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.012 11.916 9.036 12 ;
    END
  END n1
  PIN n2
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.964 11.916 14.988 12 ;
    END
  END n2
  PIN n3
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.012 11.916 21.036 12 ;
    END
  END n3
  PIN s0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 0 6.012 0.084 ;
    END
  END s0
  PIN s1
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.988 0 18.012 0.084 ;
    END
  END s1
  PIN w0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.388 0.084 2.412 ;
    END
  END w0
  PIN w1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.364 0.084 5.388 ;
    END
  END w1
  PIN w2
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.388 0.084 8.412 ;
    END
  END w2
  PIN e0
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  29.916 3.588 30 3.612 ;
    END
  END e0
  PIN e1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  29.916 7.188 30 7.212 ;
    END
  END e1
  PIN vdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 3.6 11 ;
    END
  END vdd
END block
END LIBRARY
