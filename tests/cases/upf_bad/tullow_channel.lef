# Stand-in channel abstract: pin names and directions only
VERSION 5.8 ;
MACRO tullow_channel
  CLASS BLOCK ;
  SIZE 200 BY 90 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
  END rst_n
  PIN cfg_enable
    DIRECTION INPUT ;
    USE SIGNAL ;
  END cfg_enable
  PIN clip_backoff[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clip_backoff[0]
  PIN clip_backoff[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END clip_backoff[1]
  PIN lane_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END lane_data[0]
  PIN lane_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END lane_data[1]
  PIN s_axis_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END s_axis_tready
  PIN VDD_CH
    DIRECTION INOUT ;
    USE POWER ;
  END VDD_CH
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END tullow_channel
END LIBRARY
