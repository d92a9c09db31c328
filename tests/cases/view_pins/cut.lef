VERSION 5.8 ;
MACRO cut
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN a[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 19.988 0.084 20.012 ;
    END
  END a[1]
  PIN a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 9.984 0.07 10.016 ;
    END
  END a[0]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  4.958 0 5.042 0.12 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  9.2 1 10.8 29 ;
    END
  END VDD
END cut
END LIBRARY
