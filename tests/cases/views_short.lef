VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rxquad
  FOREIGN rxquad 0 0 ;
  CLASS BLOCK ;
  SIZE 1294.08 BY 824.04 ;
  PIN aligned_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  232.22 823.32 232.42 824.04 ;
    END
  END aligned_data[0]
  PIN aligned_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  242.30 823.32 242.50 824.04 ;
    END
  END aligned_data[1]
  PIN clk_sample
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  647.04 0.00 647.24 0.72 ;
    END
  END clk_sample
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  155.42 0.00 155.62 0.72 ;
    END
  END rx_data[0]
  PIN rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  165.50 0.00 165.70 0.72 ;
    END
  END rx_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1277.39 3.56 1281.79 820.48 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1239.59 3.56 1243.99 820.48 ;
    END
  END VSS
END rxquad

END LIBRARY
