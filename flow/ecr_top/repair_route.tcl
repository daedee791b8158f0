# ============================================================================
# repair_route.tcl : setup and hold repair on the global routes
# ============================================================================

source flow/ecr_top/port_buffers.tcl

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental

# Regions to one mean latency again, on the routes
set ::env(CLOCK_WIRES) global_routing
source flow/ecr_top/clock_even.tcl

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
# Hold cells may take setup slack only down to the setup margin.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)

# Scan enable tree to its slew limit
source flow/ecr_top/scan_enable.tcl

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
