VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 24 BY 15 ;
  PIN n0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.388 14.916 2.412 15 ;
    END
  END n0
  PIN n1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.188 14.916 7.212 15 ;
    END
  END n1
  PIN n2
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.988 14.916 12.012 15 ;
    END
  END n2
  PIN n3
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.788 14.916 16.812 15 ;
    END
  END n3
  PIN s0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.788 0 4.812 0.084 ;
    END
  END s0
  PIN s1
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.388 0 14.412 0.084 ;
    END
  END s1
  PIN w0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.964 0.084 2.988 ;
    END
  END w0
  PIN w1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 6.756 0.084 6.78 ;
    END
  END w1
  PIN w2
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.5 0.084 10.524 ;
    END
  END w2
  PIN e0
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  23.916 4.5 24 4.524 ;
    END
  END e0
  PIN e1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  23.916 9.012 24 9.036 ;
    END
  END e1
  PIN vdd
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 3.6 14 ;
    END
  END vdd
END block
END LIBRARY
