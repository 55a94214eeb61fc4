VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dca_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 410400 290000 ) ;
ROW ROW_0 asap7sc7p5t 0 106110 FS DO 7600 BY 1 STEP 54 0 ;
TRACKS X 9 DO 11400 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 8056 STEP 36 LAYER M3 ;
TRACKS X 12 DO 8550 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 6042 STEP 48 LAYER M5 ;
COMPONENTS 4 ;
    - u_bank0 dca_bank + FIXED ( 0 183890 ) FS ;
    - u_bank1 dca_bank + FIXED ( 192150 183890 ) S ;
    - u_bank2 dca_bank + FIXED ( 0 0 ) N ;
    - u_bank3 dca_bank + FIXED ( 192150 0 ) FN ;
END COMPONENTS
END DESIGN
