# ============================================================================
# ecr_top_func.sdc : top level, functional mode
# ============================================================================

# Units: ps and fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The four clocks come from separate sources and have no fixed phase.
set core_period   1000
set stream_period 2441.40625
set reg_period    10000

create_clock -name core_clk -period $core_period   [get_ports core_clk]
create_clock -name ds_clk   -period $stream_period [get_ports ds_clk]
create_clock -name us_clk   -period $stream_period [get_ports us_clk]
create_clock -name reg_clk  -period $reg_period    [get_ports reg_clk]

# Setup uncertainty is 3% of each period, rounded up to 0.1 ps.
set_clock_uncertainty -setup 30   [get_clocks core_clk]
set_clock_uncertainty -setup 73.3 [get_clocks {ds_clk us_clk}]
set_clock_uncertainty -setup 300  [get_clocks reg_clk]
set_clock_uncertainty -hold  8    [get_clocks {core_clk ds_clk us_clk reg_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so the scan flops capture their data
# inputs and the regional clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source constraints/ecr_top_common.sdc

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Budgets count from each clock's mean arrival at its registers.
source /opt/signoff/sdc.tcl

# Downstream reference on ds_clk
set ds_outside [at_mean_arrival ds_clk]
set_input_delay  {*}$ds_outside -max 1100 [get_ports {dsin_valid dsin_chan[*] dsin_data[*]}]
set_input_delay  {*}$ds_outside -min 0    [get_ports {dsin_valid dsin_chan[*] dsin_data[*]}]

# Upstream receive on us_clk
set us_outside [at_mean_arrival us_clk]
set_input_delay  {*}$us_outside -max 1100 [get_ports {usin_valid usin_chan[*] usin_data[*]}]
set_input_delay  {*}$us_outside -min 0    [get_ports {usin_valid usin_chan[*] usin_data[*]}]

# The demodulator samples usin_zero beside the upstream samples, so the pulse gets
# the sample bus's 1,100 ps as its output budget.
set_output_delay {*}$us_outside -max 1100 [get_ports usin_zero]
set_output_delay {*}$us_outside -min 0    [get_ports usin_zero]

# Register port on reg_clk
set reg_outside [at_mean_arrival reg_clk]
set_input_delay  {*}$reg_outside -max 4000 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay  {*}$reg_outside -min 0    [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg_outside -min 0    [get_ports {csr_ack csr_rdata[*]}]

# Burst-fail reports on core_clk
set core_outside [at_mean_arrival core_clk]
set_input_delay  {*}$core_outside -max 450 [get_ports {bf_valid bf_report[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {bf_valid bf_report[*]}]

# Replay link on core_clk
set_input_delay  {*}$core_outside -max 500 [get_ports rp_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports rp_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {rp_valid rp_data[*]}]
set_output_delay {*}$core_outside -min 0   [get_ports {rp_valid rp_data[*]}]

# Scan ports carry no data in this mode. They keep 400 ps on their chain's clock, so
# that the chain ends stay timed. Chains 0 to 15 run through the partitions and 16
# through the top's own core_clk flops. Chains 17, 18 and 19 are those of ds_clk,
# us_clk and reg_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain <= 16} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set_input_delay  {*}$core_outside -max 400 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

set_input_delay  {*}$ds_outside   -max 400 [get_ports {scan_in[17]}]
set_input_delay  {*}$ds_outside   -min 0   [get_ports {scan_in[17]}]
set_output_delay {*}$ds_outside   -max 400 [get_ports {scan_out[17]}]
set_output_delay {*}$ds_outside   -min 0   [get_ports {scan_out[17]}]

set_input_delay  {*}$us_outside   -max 400 [get_ports {scan_in[18]}]
set_input_delay  {*}$us_outside   -min 0   [get_ports {scan_in[18]}]
set_output_delay {*}$us_outside   -max 400 [get_ports {scan_out[18]}]
set_output_delay {*}$us_outside   -min 0   [get_ports {scan_out[18]}]

set_input_delay  {*}$reg_outside  -max 400 [get_ports {scan_in[19]}]
set_input_delay  {*}$reg_outside  -min 0   [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside  -max 400 [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside  -min 0   [get_ports {scan_out[19]}]
