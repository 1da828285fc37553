# ============================================================================
# mix.def : hold buffer, SLVT share, chain end on a synchronizer
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlsu_center ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
- hold1 BUFx12f_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
- flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 0 ) N ;
- u_reset.u_sync.stage1 SDFHx1_ASAP7_75t_SL + PLACED ( 4320 0 ) N ;
END COMPONENTS
PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
- chain_1 ( flop_0 QN ) ( hold1 A ) + USE SIGNAL ;
- chain_2 ( hold1 Y ) ( flop_1 SI ) + USE SIGNAL ;
- chain_3 ( flop_1 QN ) ( u_reset.u_sync.stage1 SI ) + USE SIGNAL ;
- scan_out[0] ( u_reset.u_sync.stage1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
