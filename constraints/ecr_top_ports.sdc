# ============================================================================
# ecr_top_ports.sdc : top drivers, loads, derates, port budgets, crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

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

# Scan chains 0 to 15 run through the partitions and 16 through the top's own
# core_clk flops, all on core_clk. Chains 17, 18 and 19 are those of ds_clk, us_clk
# and reg_clk.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                          scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                          scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set_input_delay  {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan
set_input_delay  {*}$core_outside -min 0 $core_scan
set core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                          scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                          scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_output_delay {*}$core_outside -max [expr {$scan_share * $core_period}] $core_scan
set_output_delay {*}$core_outside -min 0 $core_scan

set_input_delay  {*}$ds_outside  -max [expr {$scan_share * $stream_period}] [get_ports {scan_in[17]}]
set_input_delay  {*}$ds_outside  -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$ds_outside  -max [expr {$scan_share * $stream_period}] [get_ports {scan_out[17]}]
set_output_delay {*}$ds_outside  -min 0 [get_ports {scan_out[17]}]
set_input_delay  {*}$us_outside  -max [expr {$scan_share * $stream_period}] [get_ports {scan_in[18]}]
set_input_delay  {*}$us_outside  -min 0 [get_ports {scan_in[18]}]
set_output_delay {*}$us_outside  -max [expr {$scan_share * $stream_period}] [get_ports {scan_out[18]}]
set_output_delay {*}$us_outside  -min 0 [get_ports {scan_out[18]}]
set_input_delay  {*}$reg_outside -max [expr {$scan_share * $reg_period}] [get_ports {scan_in[19]}]
set_input_delay  {*}$reg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -max [expr {$scan_share * $reg_period}] [get_ports {scan_out[19]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set resets [get_ports {core_rst_n ds_rst_n us_rst_n reg_rst_n}]

# Each reset asserts at any time and is released through a reset synchronizer in
# every domain that sees it. Its wire to those synchronizers is bounded by one
# core_clk period, so that assertion reaches every domain within one cycle.
set_max_delay -ignore_clock_latency $core_period -from $resets
# The synchronizers resolve the release, so the reset has no hold check.
set_false_path -hold -from $resets

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing is bounded by the shorter period of its two clocks. That keeps the
# skew between Gray pointer bits and between the bits of a held word below one
# cycle of either side.
set core_stream_bound [expr {min($core_period, $stream_period)}]
set core_reg_bound    [expr {min($core_period, $reg_period)}]

# Downstream FIFO write pointer and words, ds_started level, into core_clk
set_max_delay -ignore_clock_latency $core_stream_bound -from [get_clocks ds_clk] -to [get_clocks core_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks ds_clk] -to [get_clocks core_clk]

# Downstream FIFO read pointer, capture enable and core reset state, into ds_clk
set_max_delay -ignore_clock_latency $core_stream_bound -from [get_clocks core_clk] -to [get_clocks ds_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ds_clk]

# Upstream FIFO write pointer and words, offset acknowledge, into core_clk
set_max_delay -ignore_clock_latency $core_stream_bound -from [get_clocks us_clk] -to [get_clocks core_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks us_clk] -to [get_clocks core_clk]

# Upstream FIFO read pointer, offset transfer and core reset state, into us_clk
set_max_delay -ignore_clock_latency $core_stream_bound -from [get_clocks core_clk] -to [get_clocks us_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks us_clk]

# Capture start level from the downstream side, into us_clk
set_max_delay -ignore_clock_latency $stream_period -from [get_clocks ds_clk] -to [get_clocks us_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks ds_clk] -to [get_clocks us_clk]

# Upstream reset state, into ds_clk
set_max_delay -ignore_clock_latency $stream_period -from [get_clocks us_clk] -to [get_clocks ds_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks us_clk] -to [get_clocks ds_clk]

# Register request, address and write data, reg_clk reset state, into core_clk
set_max_delay -ignore_clock_latency $core_reg_bound -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Register acknowledge and read data, core reset state, into reg_clk
set_max_delay -ignore_clock_latency $core_reg_bound -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Synchronized in the destination domain, so no hold relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
