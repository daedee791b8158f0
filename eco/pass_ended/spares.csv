instance,pin,net
spare_g07_sdfh_0,CLK,clknet_leaf_119_core_clk_always_on
spare_g07_sdfh_0,D,eco_pass_ended_next
spare_g07_sdfh_0,SE,spare_g07_low
spare_g07_sdfh_0,SI,spare_g07_low
spare_g07_sdfh_0,QN,eco_pass_ended_n
spare_g07_aoi22_0,A1,net4277
spare_g07_aoi22_0,A2,eco_pass_ended_n
spare_g07_aoi22_0,B1,_10505_
spare_g07_aoi22_0,B2,_10505_
spare_g07_aoi22_0,Y,eco_pass_ended_next
spare_g07_nor2_0,A,net6394
spare_g07_nor2_0,B,eco_pass_ended_n
spare_g07_nor2_0,Y,eco_status_ended
spare_g07_ao22_0,A1,net4992
spare_g07_ao22_0,A2,eco_status_ended
spare_g07_ao22_0,B1,_07602_
spare_g07_ao22_0,B2,_07602_
spare_g07_ao22_0,Y,eco_read_21
spare_g07_inv_0,A,_07513_
spare_g07_inv_0,Y,eco_read_8_n
spare_g07_oai22_0,A1,net5534
spare_g07_oai22_0,A2,net6393
spare_g07_oai22_0,B1,eco_read_8_n
spare_g07_oai22_0,B2,eco_read_8_n
spare_g07_oai22_0,Y,eco_read_8
u_regs.plain_data_q[21]$_DFFE_PP_,D,eco_read_21
u_regs.plain_data_q[8]$_DFFE_PP_,D,eco_read_8
