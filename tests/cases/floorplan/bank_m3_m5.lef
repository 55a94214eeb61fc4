VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dca_bank
  CLASS BLOCK ;
  SIZE 181.332 BY 106.11 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.672 106.072 90.696 106.11 ;
    END
  END clk
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  177.300 106.072 177.318 106.11 ;
    END
  END req_valid
  PIN rsp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.264 106.072 177.288 106.11 ;
    END
  END rsp_valid
  PIN req_fill_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT  140.004 106.072 140.022 106.11 ;
    END
  END req_fill_data[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  90.012 1.071 90.324 105.053 ;
    END
  END VDD
  OBS
    LAYER M5 ;
     RECT  0 0 181.332 106.11 ;
  END
END dca_bank

END LIBRARY
