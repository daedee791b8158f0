# ============================================================================
# ecr_canceller_shift.sdc : canceller partition, scan shift mode
# ============================================================================

# Units: ps and fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The tester shifts at 100 MHz through the same pin.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/ecr_canceller_common.sdc

# ----------------------------------------------------------------------------
# Port budgets on core_clk
# ----------------------------------------------------------------------------

# Every port gets 40% of the shift period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set inputs  [get_ports {core_srst_n smp_valid smp_ref[*] smp_rx[*] pass_start
                        cfg_req cfg_we cfg_sel cfg_addr[*] cfg_wdata[*] out_ready scan_in[*]}]
set outputs [get_ports {smp_ready pass_done cfg_ack cfg_rdata[*] out_valid out_data[*] scan_out[*]}]

set_input_delay  {*}$outside -max 4000 $inputs
set_input_delay  {*}$outside -min 0    $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0    $outputs
