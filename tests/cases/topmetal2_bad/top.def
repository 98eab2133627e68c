VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN topmetal2_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1500 -30000 ) ( 1500 30000 )
        + FIXED ( 600000 130000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -6000 -30000 ) ( 6000 30000 )
        + FIXED ( 406000 130000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 12000 + SHAPE STRIPE ( 0 100000 ) ( 200000 100000 )
      NEW TopMetal2 12000 + SHAPE STRIPE ( 0 300000 ) ( 200000 300000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 500000 ) ( 200000 500000 )
      NEW TopMetal2 12000 + SHAPE STRIPE ( 0 700000 ) ( 200000 700000 )
      NEW TopMetal2 12000 + SHAPE STRIPE ( 0 900000 ) ( 200000 900000 )
      NEW TopMetal2 3000 + SHAPE STRIPE ( 416500 100000 ) ( 416500 160000 )
      NEW TopMetal2 12000 + SHAPE STRIPE ( 700000 200000 ) ( 700000 800000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 711000 200000 ) ( 711000 800000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 12000 + SHAPE STRIPE ( 0 115000 ) ( 200000 115000 )
      NEW TopMetal2 3000 + SHAPE STRIPE ( 0 311500 ) ( 100000 311500 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 0 507000 ) ( 200000 507000 )
      NEW TopMetal2 12000 + SHAPE STRIPE ( 170000 716000 ) ( 200000 716000 )
      NEW TopMetal2 12000 + SHAPE STRIPE ( 0 918000 ) ( 200000 918000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 850000 200000 ) ( 850000 800000 )
      NEW TopMetal2 5000 + SHAPE STRIPE ( 858000 200000 ) ( 858000 800000 ) ;
END SPECIALNETS
END DESIGN
