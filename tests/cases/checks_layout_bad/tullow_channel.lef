# Stand-in channel abstract for make checks-selftest-layout, written by hand
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tullow_channel
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN tullow_channel 0 0 ;
  SIZE 200 BY 90 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 199.8 40 200 40.3 ;
    END
  END clk
  PIN lane_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 199.8 5 200 5.3 ;
    END
  END lane_data[0]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 199.8 60 200 60.3 ;
    END
  END s_axis_tvalid
  OBS
    LAYER Metal1 ;
      RECT 0 0 200 90 ;
  END
END tullow_channel

END LIBRARY
