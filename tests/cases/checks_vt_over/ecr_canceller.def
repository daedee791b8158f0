# ============================================================================
# ecr_canceller.def : partition with too many SLVT cells, too dense
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_canceller ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 54 0 ) N ;
    - u_a DFFHQNx1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
    - u_b NAND2x1_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - u_c INVx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - u_d INVx1_ASAP7_75t_R + PLACED ( 162 270 ) FS ;
    - u_e BUFx2_ASAP7_75t_L + PLACED ( 324 270 ) FS ;
    - u_f DFFHQNx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
END COMPONENTS
END DESIGN
