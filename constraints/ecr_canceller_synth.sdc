# ============================================================================
# ecr_canceller_synth.sdc : canceller partition, synthesis to the stage budget
# ============================================================================

# Units: ps and fF

source constraints/ecr_canceller_func.sdc

# ----------------------------------------------------------------------------
# Stage budget on core_clk
# ----------------------------------------------------------------------------

# Synthesis spends every spare ps of the period on area and threshold, so that
# a stage comes out of it at about 1000 ps. Each register-to-register stage is
# synthesized to the specification's 700 ps of logic instead: 320 ps more of
# setup uncertainty stand for the clock skew and the rest of the stage's
# reserve. The layout and sign-off read the functional constraints alone.
set_clock_uncertainty -setup 350 [get_clocks core_clk]

# The port budgets keep the logic time they have in the functional mode, so
# their delays shrink by the same 320 ps.
set inputs  [get_ports {core_srst_n smp_valid smp_ref[*] smp_rx[*] pass_start
                        cfg_req cfg_we cfg_sel cfg_addr[*] cfg_wdata[*] out_ready scan_in[*]}]
set outputs [get_ports {smp_ready pass_done cfg_ack cfg_rdata[*] out_valid out_data[*] scan_out[*]}]

set_input_delay  {*}$outside -max 280 $inputs
set_output_delay {*}$outside -max 280 $outputs
