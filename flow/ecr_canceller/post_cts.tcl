# ============================================================================
# post_cts.tcl : constraints on the built tree, then repair
# ============================================================================

# The port budgets take the mean clock arrival of the registers as their
# reference once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(CANCELLER_FUNC_SDC)
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Setup, then hold at the fast corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# Paths from the input pins lose more hold to extraction than those inside,
# so the hold repair can see their minimum input delays lowered by
# PORT_HOLD_MARGIN. The constraints are read again after it.
set port_margin $::env(PORT_HOLD_MARGIN)
if {$port_margin > 0} {
  set inputs [get_ports {core_srst_n smp_valid smp_ref[*] smp_rx[*] pass_start cfg_req cfg_we cfg_sel
                         cfg_addr[*] cfg_wdata[*] out_ready scan_in[*]}]
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$port_margin}] $inputs
}
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
if {$port_margin > 0} {
  read_sdc $::env(CANCELLER_FUNC_SDC)
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
