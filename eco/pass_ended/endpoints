spare_g07_sdfh_0
u_regs.plain_data_q[21]
u_regs.plain_data_q[8]
