# ============================================================================
# top.def : top floorplan that breaks the outline and pin rules
# ============================================================================

VERSION 5.8 ;
DESIGN ecr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
COMPONENTS 3 ;
    - u_ring_ds_0.u_ram fakeram7_2048x39 + FIXED ( 2000 30000 ) N ;
    - u_ring_us_0.u_ram fakeram7_2048x39 + FIXED ( 40000 30000 ) N ;
    - u_canceller_0 ecr_canceller + FIXED ( 84000 30000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 90000 48 ) N ;
    - dsin_valid + NET dsin_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 199952 60000 ) W ;
    - bf_valid + NET bf_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 199952 70000 ) W ;
    - rp_valid + NET rp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 199952 20000 ) W ;
    - rp_ready + NET rp_ready + DIRECTION INPUT + USE SIGNAL ;
END PINS
END DESIGN
