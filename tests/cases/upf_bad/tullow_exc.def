VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tullow_exc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 470000 300000 ) ;
PINS 3 ;
    - VDD_north_235 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 -1500 ) ( 10000 1500 )
        + FIXED ( 235000 290000 ) N ;
    - VDD_CH_north_100 + NET VDD_CH + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 -1500 ) ( 10000 1500 )
        + FIXED ( 100000 290000 ) N ;
    - VSS_south_235 + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -10000 -1500 ) ( 10000 1500 )
        + FIXED ( 235000 10000 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( PIN VDD_north_235 ) ( * VDD ) + USE POWER ;
    - VDD_CH ( PIN VDD_CH_north_100 ) ( * VDD_CH ) + USE POWER ;
    - VSS ( PIN VSS_south_235 ) ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
