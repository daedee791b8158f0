# ============================================================================
# eco.def : spares wired by an ECO, one of them off the list
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_eco ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
REGIONS 1 ;
    - west ( 0 0 ) ( 30000 20000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 32 ;
    - west_0             INVx1_ASAP7_75t_R    + PLACED ( 3000 5130 ) N ;
    - west_1             NAND2x1_ASAP7_75t_R  + PLACED ( 9000 8100 ) N ;
    - west_2             INVx1_ASAP7_75t_R    + PLACED ( 15000 11070 ) N ;
    - west_3             NAND2x1_ASAP7_75t_R  + PLACED ( 24000 14040 ) N ;
    - east_0             INVx1_ASAP7_75t_R    + PLACED ( 33000 5130 ) N ;
    - east_1             NAND2x1_ASAP7_75t_R  + PLACED ( 39000 8100 ) N ;
    - east_2             INVx1_ASAP7_75t_R    + PLACED ( 51000 11070 ) N ;
    - clock_buffer       BUFx2_ASAP7_75t_R    + PLACED ( 44000 10260 ) N ;
    - reg_0              SDFHx1_ASAP7_75t_R   + PLACED ( 45000 8100 ) N ;
    - spare_g00_tie      TIELOx1_ASAP7_75t_L  + PLACED ( 8000 2160 ) N ;
    - spare_g00_inv_0    INVx2_ASAP7_75t_L    + PLACED ( 8162 2160 ) N ;
    - spare_g00_inv_1    INVx2_ASAP7_75t_L    + PLACED ( 8378 2160 ) N ;
    - spare_g00_buf_0    BUFx2_ASAP7_75t_L    + PLACED ( 8594 2160 ) N ;
    - spare_g00_nand2_0  NAND2x1_ASAP7_75t_L  + PLACED ( 8864 2160 ) N ;
    - spare_g00_nor2_0   NOR2x1_ASAP7_75t_L   + PLACED ( 9188 2160 ) N ;
    - spare_g00_aoi22_0  AOI22x1_ASAP7_75t_L  + PLACED ( 9512 2160 ) N ;
    - spare_g00_oai22_0  OAI22x1_ASAP7_75t_L  + PLACED ( 10052 2160 ) N ;
    - spare_g00_xor2_0   XOR2x1_ASAP7_75t_L   + PLACED ( 10592 2160 ) N ;
    - spare_g00_ao22_0   AO22x1_ASAP7_75t_L   + PLACED ( 11240 2160 ) N ;
    - spare_g00_sdfh_0   SDFHx1_ASAP7_75t_L   + PLACED ( 11726 2160 ) N ;
    - spare_g01_tie      TIELOx1_ASAP7_75t_L  + PLACED ( 40000 2160 ) N ;
    - spare_g01_inv_0    INVx2_ASAP7_75t_L    + PLACED ( 40162 2160 ) N ;
    - spare_g01_inv_1    INVx2_ASAP7_75t_L    + PLACED ( 40378 2160 ) N ;
    - spare_g01_buf_0    BUFx2_ASAP7_75t_L    + PLACED ( 40594 2160 ) N ;
    - spare_g01_nand2_0  NAND2x1_ASAP7_75t_L  + PLACED ( 40864 2160 ) N ;
    - spare_g01_nor2_0   NOR2x1_ASAP7_75t_L   + PLACED ( 41188 2160 ) N ;
    - spare_g01_aoi22_0  AOI22x1_ASAP7_75t_L  + PLACED ( 41512 2160 ) N ;
    - spare_g01_oai22_0  OAI22x1_ASAP7_75t_L  + PLACED ( 42052 2160 ) N ;
    - spare_g01_xor2_0   XOR2x1_ASAP7_75t_L   + PLACED ( 42592 2160 ) N ;
    - spare_g01_ao22_0   AO22x1_ASAP7_75t_L   + PLACED ( 43240 2160 ) N ;
    - spare_g01_sdfh_0   SDFHx1_ASAP7_75t_L   + PLACED ( 43726 2160 ) N ;
    - east_3             NAND2x1_ASAP7_75t_R  + PLACED ( 57000 14040 ) N ;
END COMPONENTS
NETS 10 ;
    - spare_g00_low ( spare_g00_tie L ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_buf_0 A )
      ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B )
      ( spare_g00_aoi22_0 A1 ) ( spare_g00_aoi22_0 A2 ) ( spare_g00_aoi22_0 B1 ) ( spare_g00_aoi22_0 B2 )
      ( spare_g00_oai22_0 A1 ) ( spare_g00_oai22_0 A2 ) ( spare_g00_oai22_0 B1 ) ( spare_g00_oai22_0 B2 )
      ( spare_g00_xor2_0 A ) ( spare_g00_xor2_0 B ) ( spare_g00_ao22_0 A1 ) ( spare_g00_ao22_0 A2 )
      ( spare_g00_ao22_0 B1 ) ( spare_g00_ao22_0 B2 )
      ( spare_g00_sdfh_0 CLK ) ( spare_g00_sdfh_0 D ) ( spare_g00_sdfh_0 SE ) ( spare_g00_sdfh_0 SI ) ;
    - spare_g01_low ( spare_g01_tie L ) ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A )
      ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B )
      ( spare_g01_aoi22_0 A1 ) ( spare_g01_aoi22_0 A2 ) ( spare_g01_aoi22_0 B1 ) ( spare_g01_aoi22_0 B2 )
      ( spare_g01_oai22_0 A1 ) ( spare_g01_oai22_0 A2 ) ( spare_g01_oai22_0 B1 ) ( spare_g01_oai22_0 B2 )
      ( spare_g01_xor2_0 A ) ( spare_g01_xor2_0 B ) ( spare_g01_ao22_0 A1 ) ( spare_g01_ao22_0 A2 )
      ( spare_g01_ao22_0 B1 ) ( spare_g01_ao22_0 B2 )
      ( spare_g01_sdfh_0 SE ) ( spare_g01_sdfh_0 SI ) ;
    - data_0 ( west_0 Y ) ( west_1 A ) ( west_1 B ) ( west_2 A ) ;
    - data_1 ( west_2 Y ) ( west_3 A ) ( west_3 B ) ;
    - data_2 ( spare_g01_buf_0 Y ) ( east_0 A ) ;
    - data_3 ( east_0 Y ) ( east_1 A ) ( east_1 B ) ( reg_0 D ) ( spare_g01_sdfh_0 D ) ;
    - data_4 ( reg_0 QN ) ( east_2 A ) ( east_3 A ) ( spare_g01_nand2_0 B ) ( spare_g01_buf_0 A ) ;
    - eco\[0\] ( spare_g01_sdfh_0 QN ) ( spare_g01_nand2_0 A ) ;
    - eco\[1\] ( spare_g01_nand2_0 Y ) ( east_3 B ) ;
    - clk ( clock_buffer Y ) ( reg_0 CLK ) ( spare_g01_sdfh_0 CLK ) ;
END NETS
GROUPS 1 ;
    - west west_0 west_1 west_2 west_3 spare_g00_tie spare_g00_inv_0 spare_g00_inv_1 spare_g00_buf_0
      spare_g00_nand2_0 spare_g00_nor2_0 spare_g00_aoi22_0 spare_g00_oai22_0 spare_g00_xor2_0
      spare_g00_ao22_0 spare_g00_sdfh_0 + REGION west ;
END GROUPS
END DESIGN
