# ============================================================================
# macros.lef : two placeholder macros for the failing floorplan case
# ============================================================================

VERSION 5.8 ;

MACRO fakeram7_2048x39
  CLASS BLOCK ;
  SIZE 30.000 BY 80.000 ;
END fakeram7_2048x39

MACRO ecr_canceller
  CLASS BLOCK ;
  SIZE 78.570 BY 82.890 ;
END ecr_canceller

END LIBRARY
