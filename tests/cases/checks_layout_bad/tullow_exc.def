# Bad top layout for make checks-selftest-layout, written by hand
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tullow_exc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 470080 300000 ) ;
ROW ROW_0 CoreSite 30240 30240 N DO 853 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 30240 266220 FS DO 853 BY 1 STEP 480 0 ;
COMPONENTS 34 ;
- u_ch0 tullow_channel + FIXED ( 30240 180000 ) N ;
- u_ch1 tullow_channel + FIXED ( 239840 150000 ) N ;
- u_ch2 tullow_channel + FIXED ( 30240 30240 ) FS ;
- u_ch3 tullow_channel + FIXED ( 239840 30240 ) S ;
- spine_reg_0 sg13g2_dfrbp_1 + PLACED ( 230400 30240 ) N ;
- spine_reg_1 sg13g2_dfrbp_1 + PLACED ( 230400 34020 ) N ;
- spine_reg_2 sg13g2_dfrbp_1 + PLACED ( 230400 37800 ) N ;
- spine_reg_3 sg13g2_dfrbp_1 + PLACED ( 230400 41580 ) N ;
- spine_reg_4 sg13g2_dfrbp_1 + PLACED ( 230400 45360 ) N ;
- spine_reg_5 sg13g2_dfrbp_1 + PLACED ( 230400 49140 ) N ;
- spine_reg_6 sg13g2_dfrbp_1 + PLACED ( 230400 52920 ) N ;
- spine_reg_7 sg13g2_dfrbp_1 + PLACED ( 230400 56700 ) N ;
- spine_reg_8 sg13g2_dfrbp_1 + PLACED ( 230400 60480 ) N ;
- spine_reg_9 sg13g2_dfrbp_1 + PLACED ( 230400 64260 ) N ;
- spine_reg_10 sg13g2_dfrbp_1 + PLACED ( 230400 68040 ) N ;
- spine_reg_11 sg13g2_dfrbp_1 + PLACED ( 230400 71820 ) N ;
- spine_reg_12 sg13g2_dfrbp_1 + PLACED ( 230400 75600 ) N ;
- spine_reg_13 sg13g2_dfrbp_1 + PLACED ( 230400 79380 ) N ;
- spine_reg_14 sg13g2_dfrbp_1 + PLACED ( 230400 83160 ) N ;
- spine_reg_15 sg13g2_dfrbp_1 + PLACED ( 230400 86940 ) N ;
- spine_reg_16 sg13g2_dfrbp_1 + PLACED ( 230400 90720 ) N ;
- spine_reg_17 sg13g2_dfrbp_1 + PLACED ( 230400 94500 ) N ;
- spine_reg_18 sg13g2_dfrbp_1 + PLACED ( 230400 98280 ) N ;
- spine_reg_19 sg13g2_dfrbp_1 + PLACED ( 230400 102060 ) N ;
- spine_reg_20 sg13g2_dfrbp_1 + PLACED ( 230400 105840 ) N ;
- spine_reg_21 sg13g2_dfrbp_1 + PLACED ( 230400 109620 ) N ;
- spine_reg_22 sg13g2_dfrbp_1 + PLACED ( 230400 113400 ) N ;
- spine_reg_23 sg13g2_dfrbp_1 + PLACED ( 230400 117180 ) N ;
- spine_reg_24 sg13g2_dfrbp_1 + PLACED ( 230400 120960 ) N ;
- spine_reg_25 sg13g2_dfrbp_1 + PLACED ( 230400 124740 ) N ;
- spine_reg_26 sg13g2_dfrbp_1 + PLACED ( 230400 128520 ) N ;
- spine_reg_27 sg13g2_dfrbp_1 + PLACED ( 230400 132300 ) N ;
- spine_reg_28 sg13g2_dfrbp_1 + PLACED ( 230400 136080 ) N ;
- spine_reg_29 sg13g2_dfrbp_1 + PLACED ( 230400 139860 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 235040 0 ) N ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 0 ) ( 100 400 ) + PLACED ( 100080 0 ) N ;
- dac_valid + NET dac_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -400 -100 ) ( 0 100 ) + PLACED ( 470080 135000 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ;
- s_axis_tvalid ( PIN s_axis_tvalid ) ;
- dac_valid ( PIN dac_valid ) ;
END NETS
END DESIGN
