# ============================================================================
# ecr_top.def : top with four partitions and a few cells
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_canceller_0 ecr_canceller + FIXED ( 0 1000 ) N ;
    - u_canceller_1 ecr_canceller + FIXED ( 5000 1000 ) N ;
    - u_canceller_2 ecr_canceller + FIXED ( 0 6000 ) N ;
    - u_canceller_3 ecr_canceller + FIXED ( 5000 6000 ) N ;
    - u_ring fakeram7_2048x39 + FIXED ( 10000 1000 ) N ;
    - u_x INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_y BUFx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
END COMPONENTS
END DESIGN
