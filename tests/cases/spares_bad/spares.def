VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 15120 ) ;

ROW ROW_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 125 BY 1 STEP 480 0 ;

COMPONENTS 24 ;
- u_ck_inv sg13g2_inv_1 + PLACED ( 960 0 ) N ;
- u_ck_buf sg13g2_buf_2 + PLACED ( 2880 0 ) N ;
- u_reg sg13g2_sdfrbpq_1 + PLACED ( 5760 0 ) N ;
- u_gate sg13g2_slgcp_1 + PLACED ( 26400 3780 ) FS ;
- spare_c01_0 sg13g2_sdfrbpq_1 + PLACED ( 5760 3780 ) FS ;
- spare_c01_1 sg13g2_mux2_1 + PLACED ( 8160 7560 ) N ;
- spare_c01_2 sg13g2_xor2_1 + PLACED ( 13440 7560 ) N ;
- spare_c01_3 sg13g2_nand2_1 + PLACED ( 18240 7560 ) N ;
- spare_c02_0 sg13g2_sdfrbpq_1 + PLACED ( 36000 3780 ) FS ;
- spare_c02_1 sg13g2_mux2_2 + PLACED ( 36000 7560 ) N ;
- spare_c02_2 sg13g2_xor2_1 + PLACED ( 42240 7560 ) N ;
- spare_c02_9 sg13g2_inv_1 + PLACED ( 51360 7560 ) N ;
- u_fill_0 sg13g2_fill_2 + PLACED ( 53760 7560 ) N ;
- u_fill_1 sg13g2_fill_2 + PLACED ( 54720 7560 ) N ;
- spare_c01_tie_lo_0 sg13g2_tielo + PLACED ( 20640 7560 ) N ;
- spare_c01_tie_hi_0 sg13g2_tiehi + PLACED ( 22560 7560 ) N ;
- spare_c01_tie_lo_1 sg13g2_tielo + PLACED ( 24480 7560 ) N ;
- spare_c01_tie_lo_2 sg13g2_tielo + PLACED ( 26400 7560 ) N ;
- spare_c01_tie_lo_3 sg13g2_tielo + PLACED ( 28320 7560 ) N ;
- spare_c02_tie_lo_0 sg13g2_tielo + PLACED ( 46560 7560 ) N ;
- spare_c02_tie_hi_0 sg13g2_tiehi + PLACED ( 48480 7560 ) N ;
- spare_c02_tie_lo_1 sg13g2_tielo + PLACED ( 50400 7560 ) N ;
- spare_c02_tie_lo_2 sg13g2_tielo + PLACED ( 52320 7560 ) N ;
- spare_c02_tie_lo_3 sg13g2_tielo + PLACED ( 54240 7560 ) N ;
END COMPONENTS

PINS 7 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
- scan_out + NET c02_q + DIRECTION OUTPUT + USE SIGNAL ;
- data + NET data + DIRECTION INPUT + USE SIGNAL ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS

NETS 21 ;
- clk ( PIN clk ) ( u_ck_inv A ) ( u_gate CLK ) ;
- ck_inv ( u_ck_inv Y ) ( u_ck_buf A ) ;
- ck_leaf ( u_ck_buf X ) ( spare_c01_0 CLK ) ( u_reg CLK ) ;
- gck ( u_gate GCLK ) ( spare_c02_0 CLK ) ;
- scan_en ( PIN scan_en ) ( spare_c01_0 SCE ) ( spare_c02_0 SCE ) ( u_gate SCE ) ( u_reg SCE ) ;
- scan_in ( PIN scan_in ) ( u_reg SCD ) ;
- reg_q ( u_reg Q ) ( spare_c01_0 SCD ) ;
- c01_q ( spare_c01_0 Q ) ( spare_c02_0 SCD ) ;
- c02_q ( spare_c02_0 Q ) ( PIN scan_out ) ;
- data ( PIN data ) ( u_reg D ) ;
- rst_n ( PIN rst_n ) ( u_reg RESET_B ) ;
- enable ( PIN enable ) ( u_gate GATE ) ;
- spare_c01_lo_0 ( spare_c01_tie_lo_0 L_LO ) ( spare_c01_0 D ) ;
- spare_c01_lo_1 ( spare_c01_tie_lo_1 L_LO ) ( spare_c01_1 A0 ) ( spare_c01_1 A1 ) ( spare_c01_1 S ) ;
- spare_c01_lo_2 ( spare_c01_tie_lo_2 L_LO ) ( spare_c01_2 A ) ( spare_c01_2 B ) ;
- spare_c01_lo_3 ( spare_c01_tie_lo_3 L_LO ) ( spare_c01_3 A ) ( spare_c01_3 B ) ;
- spare_c01_hi_0 ( spare_c01_tie_hi_0 L_HI ) ( spare_c01_0 RESET_B ) ;
- spare_c02_lo_0 ( spare_c02_tie_lo_0 L_LO ) ( spare_c02_0 D ) ;
- spare_c02_lo_1 ( spare_c02_tie_lo_1 L_LO ) ( spare_c02_1 A0 ) ( spare_c02_1 A1 ) ( spare_c02_1 S ) ( spare_c02_9 A ) ;
- spare_c02_lo_2 ( spare_c02_tie_lo_2 L_LO ) ( spare_c02_2 A ) ;
- spare_c02_hi_0 ( spare_c02_tie_hi_0 L_HI ) ( spare_c02_0 RESET_B ) ;
END NETS

END DESIGN
