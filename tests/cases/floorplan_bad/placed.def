# ============================================================================
# placed.def : partition placement that breaks every floorplan rule
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_canceller ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14000 14000 ) ;
ROW ROW_0 asap7sc7p5t 2000 2160 N DO 370 BY 1 STEP 27 0 ;
ROW ROW_1 asap7sc7p5t 2000 2430 FS DO 370 BY 1 STEP 27 0 ;
ROW ROW_2 asap7sc7p5t 2000 2700 N DO 370 BY 1 STEP 27 0 ;
ROW ROW_3 asap7sc7p5t 2000 2970 FS DO 370 BY 1 STEP 27 0 ;
COMPONENTS 6 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 5000 2430 ) FS ;
    - loose SDFHx1_ASAP7_75t_R + PLACED ( 7000 2700 ) N ;
    - stray BUFx2_ASAP7_75t_R + PLACED ( 500 500 ) N ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 9000 2970 ) FS ;
END COMPONENTS
PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 7008 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 8016 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 9024 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 10032 96 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 3024 13904 ) S ;
    - out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 2016 96 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M5 ( -60 -5000 ) ( 60 5000 ) + FIXED ( 7000 7000 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( first CLK ) ( second CLK ) ( loose CLK ) ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( loose SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - first_q ( first QN ) ( second SI ) ( second D ) ;
    - second_q ( second QN ) ( loose D ) ;
    - loose_q ( loose QN ) ( driver A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( driver Y ) ;
    - smp_valid ( PIN smp_valid ) ( first D ) ;
END NETS
END DESIGN
