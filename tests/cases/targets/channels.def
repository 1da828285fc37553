# ============================================================================
# channels.def : partitions placed with 20 um channels
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vlsu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 220000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 5555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 219730 N DO 5555 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_slice0 vlsu_slice + FIXED ( 0 120000 ) N ;
- u_slice1 vlsu_slice + FIXED ( 200000 120000 ) FN ;
- u_slice2 vlsu_slice + FIXED ( 0 0 ) FS ;
- u_slice3 vlsu_slice + FIXED ( 200000 0 ) S ;
- u_center vlsu_center + FIXED ( 120000 80000 ) N ;
END COMPONENTS
END DESIGN
