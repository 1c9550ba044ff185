VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tullow_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1009440 415800 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 2083 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 2083 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 2083 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 396900 N DO 2083 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u_audio_ram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 4800 283500 ) FS ;
- u_delay_ram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 611280 283500 ) N ;
- u_rds_ram RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 611280 150000 ) N ;
END COMPONENTS
PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1009440 200000 ) W ;
- lane_data[0] + NET lane_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -100 -360 ) ( 100 360 ) + PLACED ( 1009440 380000 ) W ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 500000 0 ) N ;
- cfg_enable + NET cfg_enable + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal5 ( -100 -360 ) ( 100 360 ) + PLACED ( 1009440 100000 ) W ;
END PINS
NETS 4 ;
- clk ( PIN clk ) ;
- lane_data[0] ( PIN lane_data[0] ) ;
- s_axis_tvalid ( PIN s_axis_tvalid ) ;
- cfg_enable ( PIN cfg_enable ) ;
END NETS
END DESIGN
