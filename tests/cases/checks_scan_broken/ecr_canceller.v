// ============================================================================
// ecr_canceller.v : partition netlist with faulty scan chains
// ============================================================================

// Chain 0 is sound. Chain 1 restarts from a tie cell after its first flop,
// chain 2 ends on an extra inverter, and one flop lies on no chain.

module ecr_canceller (cfg_ack, cfg_req, cfg_sel, cfg_we, core_clk, core_srst_n, out_ready,
    out_valid, pass_done, pass_start, scan_en, smp_ready, smp_valid, cfg_addr, cfg_rdata,
    cfg_wdata, out_data, scan_in, scan_out, smp_ref, smp_rx);
 output cfg_ack;
 input cfg_req;
 input cfg_sel;
 input cfg_we;
 input core_clk;
 input core_srst_n;
 input out_ready;
 output out_valid;
 output pass_done;
 input pass_start;
 input scan_en;
 output smp_ready;
 input smp_valid;
 input [5:0] cfg_addr;
 output [35:0] cfg_rdata;
 input [35:0] cfg_wdata;
 output [23:0] out_data;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [23:0] smp_ref;
 input [23:0] smp_rx;

 wire tie_low;
 wire chain0_a;
 wire chain0_b;
 wire chain1_a;
 wire chain2_a;
 wire chain2_b;
 wire spare_q;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));

 SDFHx1_ASAP7_75t_R chain0_flop_a (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_a));
 SDFHx1_ASAP7_75t_R chain0_flop_b (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain0_a), .QN(chain0_b));
 SDFHx1_ASAP7_75t_R chain0_flop_c (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain0_b), .QN(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_flop_a (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_a));
 SDFHx1_ASAP7_75t_R chain1_flop_b (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN(scan_out[1]));

 SDFHx1_ASAP7_75t_R chain2_flop_a (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_a));
 SDFHx1_ASAP7_75t_R chain2_flop_b (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(chain2_a), .QN(chain2_b));
 INVx1_ASAP7_75t_R chain2_extra (.A(chain2_b), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R chain3_flop_a (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(scan_in[3]), .QN(scan_out[3]));
 SDFHx1_ASAP7_75t_R spare_flop (.CLK(core_clk), .D(tie_low), .SE(scan_en), .SI(tie_low), .QN(spare_q));

endmodule
