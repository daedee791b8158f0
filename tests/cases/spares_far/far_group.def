# ============================================================================
# far_group.def : one spare group, and a cell 100 um away from it
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_far ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
COMPONENTS 22 ;
    - tap_0              TAPCELL_ASAP7_75t_L  + PLACED ( 2160 2160 ) N ;
    - tie_flow           TIEHIx1_ASAP7_75t_R  + PLACED ( 2430 2160 ) N ;
    - near_0             INVx1_ASAP7_75t_R    + PLACED ( 3000 5130 ) N ;
    - near_1             NAND2x1_ASAP7_75t_R  + PLACED ( 6000 5130 ) N ;
    - near_2             INVx1_ASAP7_75t_R    + PLACED ( 9000 8100 ) N ;
    - near_3             NAND2x1_ASAP7_75t_R  + PLACED ( 12000 8100 ) N ;
    - near_4             INVx1_ASAP7_75t_R    + PLACED ( 15000 11070 ) N ;
    - near_5             NAND2x1_ASAP7_75t_R  + PLACED ( 18000 11070 ) N ;
    - near_6             INVx1_ASAP7_75t_R    + PLACED ( 21000 14040 ) N ;
    - near_7             NAND2x1_ASAP7_75t_R  + PLACED ( 24000 14040 ) N ;
    - far_cell           INVx1_ASAP7_75t_R    + PLACED ( 110000 5130 ) N ;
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
END COMPONENTS
NETS 5 ;
    - spare_g00_low ( spare_g00_tie L ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_buf_0 A )
      ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B )
      ( spare_g00_aoi22_0 A1 ) ( spare_g00_aoi22_0 A2 ) ( spare_g00_aoi22_0 B1 ) ( spare_g00_aoi22_0 B2 )
      ( spare_g00_oai22_0 A1 ) ( spare_g00_oai22_0 A2 ) ( spare_g00_oai22_0 B1 ) ( spare_g00_oai22_0 B2 )
      ( spare_g00_xor2_0 A ) ( spare_g00_xor2_0 B ) ( spare_g00_ao22_0 A1 ) ( spare_g00_ao22_0 A2 )
      ( spare_g00_ao22_0 B1 ) ( spare_g00_ao22_0 B2 )
      ( spare_g00_sdfh_0 CLK ) ( spare_g00_sdfh_0 D ) ( spare_g00_sdfh_0 SE ) ( spare_g00_sdfh_0 SI ) ;
    - high ( tie_flow H ) ( near_1 B ) ( near_3 B ) ( near_5 B ) ( near_7 B ) ;
    - chain_0 ( near_0 Y ) ( near_1 A ) ;
    - chain_1 ( near_1 Y ) ( near_2 A ) ( near_3 A ) ;
    - chain_2 ( near_3 Y ) ( near_4 A ) ( far_cell A ) ;
END NETS
END DESIGN
