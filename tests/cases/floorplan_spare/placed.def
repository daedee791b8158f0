# ============================================================================
# placed.def : one chain, a spare flop and a functional flop off the chain
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecr_canceller ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 205 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - first SDFHx1_ASAP7_75t_R + PLACED ( 2268 2160 ) N ;
    - second SDFHx1_ASAP7_75t_R + PLACED ( 3618 2160 ) N ;
    - loose SDFHx1_ASAP7_75t_R + PLACED ( 4968 2160 ) N ;
    - driver BUFx2_ASAP7_75t_R + PLACED ( 6318 2160 ) N ;
    - spare_g00_tie TIELOx1_ASAP7_75t_L + PLACED ( 6588 2160 ) N ;
    - spare_g00_sdfh_0 SDFHx1_ASAP7_75t_L + PLACED ( 6750 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 10008 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 11016 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 12024 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 13032 96 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 3024 96 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -60 -5000 ) ( 60 5000 ) + FIXED ( 10000 10000 ) N ;
END PINS
NETS 9 ;
    - core_clk ( PIN core_clk ) ( first CLK ) ( second CLK ) ( loose CLK ) ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( loose SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) ;
    - first_q ( first QN ) ( second SI ) ( second D ) ;
    - second_q ( second QN ) ( driver A ) ( loose D ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( driver Y ) ;
    - smp_valid ( PIN smp_valid ) ( first D ) ;
    - loose_q ( loose QN ) ;
    - spare_g00_low ( spare_g00_tie L ) ( spare_g00_sdfh_0 CLK ) ( spare_g00_sdfh_0 D )
      ( spare_g00_sdfh_0 SE ) ( spare_g00_sdfh_0 SI ) ;
END NETS
END DESIGN
