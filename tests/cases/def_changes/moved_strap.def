VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u0 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 312 + SHAPE STRIPE ( 2400 0 ) ( 2400 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 312 + SHAPE STRIPE ( 5000 0 ) ( 5000 10000 ) ;
END SPECIALNETS
NETS 1 ;
    - n0 ( u0 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 1100 1200 ) ( 3100 * ) ;
END NETS
END DESIGN
