# ============================================================================
# macros.lef : two placeholder macros for the failing floorplan case
# ============================================================================

VERSION 5.8 ;

MACRO ring_stub
  CLASS BLOCK ;
  SIZE 30.000 BY 80.000 ;
END ring_stub

MACRO partition_stub
  CLASS BLOCK ;
  SIZE 78.570 BY 82.890 ;
END partition_stub

END LIBRARY
