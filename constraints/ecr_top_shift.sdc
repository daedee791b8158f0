# ============================================================================
# ecr_top_shift.sdc : top level, scan shift mode
# ============================================================================

# Units: ps and fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester shifts every domain at 100 MHz through its own clock pin. The clocks
# keep no fixed phase, as in functional mode.
set core_period   10000
set stream_period 10000
set reg_period    10000

create_clock -name core_clk -period $core_period   [get_ports core_clk]
create_clock -name ds_clk   -period $stream_period [get_ports ds_clk]
create_clock -name us_clk   -period $stream_period [get_ports us_clk]
create_clock -name reg_clk  -period $reg_period    [get_ports reg_clk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk ds_clk us_clk reg_clk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk ds_clk us_clk reg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds the scan enable high, so every scan flop takes its scan input and
# every regional clock gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

source constraints/ecr_top_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every port gets 40% of the shift period on its own clock.
source /opt/signoff/sdc.tcl
set ds_outside   [at_mean_arrival ds_clk]
set us_outside   [at_mean_arrival us_clk]
set reg_outside  [at_mean_arrival reg_clk]
set core_outside [at_mean_arrival core_clk]

# Downstream reference and its scan chain
set_input_delay  {*}$ds_outside   -max 4000 [get_ports {dsin_valid dsin_chan[*] dsin_data[*] scan_in[17]}]
set_input_delay  {*}$ds_outside   -min 0    [get_ports {dsin_valid dsin_chan[*] dsin_data[*] scan_in[17]}]
set_output_delay {*}$ds_outside   -max 4000 [get_ports {scan_out[17]}]
set_output_delay {*}$ds_outside   -min 0    [get_ports {scan_out[17]}]

# Upstream receive and its scan chain
set_input_delay  {*}$us_outside   -max 4000 [get_ports {usin_valid usin_chan[*] usin_data[*] scan_in[18]}]
set_input_delay  {*}$us_outside   -min 0    [get_ports {usin_valid usin_chan[*] usin_data[*] scan_in[18]}]
set_output_delay {*}$us_outside   -max 4000 [get_ports {usin_zero scan_out[18]}]
set_output_delay {*}$us_outside   -min 0    [get_ports {usin_zero scan_out[18]}]

# Register port and its scan chain
set_input_delay  {*}$reg_outside  -max 4000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] scan_in[19]}]
set_input_delay  {*}$reg_outside  -min 0    [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*] scan_in[19]}]
set_output_delay {*}$reg_outside  -max 4000 [get_ports {csr_ack csr_rdata[*] scan_out[19]}]
set_output_delay {*}$reg_outside  -min 0    [get_ports {csr_ack csr_rdata[*] scan_out[19]}]

# Burst reports, replay link and the core_clk chains
set core_in  {bf_valid bf_report[*] rp_ready}
set core_out {rp_valid rp_data[*]}
for {set chain 0} {$chain <= 16} {incr chain} {
    lappend core_in  "scan_in\[$chain\]"
    lappend core_out "scan_out\[$chain\]"
}
set core_in  [get_ports $core_in]
set core_out [get_ports $core_out]
set_input_delay  {*}$core_outside -max 4000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out
