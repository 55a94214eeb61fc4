VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.72 BY 42.0 ;
END fakeram_256x64

MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 33.25 BY 46.8 ;
END fakeram7_64x256

END LIBRARY
