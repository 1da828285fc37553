# ============================================================================
# blocks.lef : partition outlines for the channel case
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO vlsu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
END vlsu_slice

MACRO vlsu_center
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 60 ;
END vlsu_center

END LIBRARY
