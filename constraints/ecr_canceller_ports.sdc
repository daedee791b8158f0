# ============================================================================
# ecr_canceller_ports.sdc : canceller drivers, loads, derates and port budgets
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
# Port budgets on core_clk
# ----------------------------------------------------------------------------

# A boundary path joins a register of the top and a register of this partition in
# one core_clk cycle, both counted from the mean clock arrival. The top's side holds
# its register's clock-to-output, the wire across the channel between the two rows
# of partitions and the skew between regions, so it takes 600 ps. The partition keeps
# the other 400 ps for its boundary register and a pin buffer.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary_budget 600

# Reset
set_input_delay  {*}$outside -max $boundary_budget [get_ports core_srst_n]
set_input_delay  {*}$outside -min 0                [get_ports core_srst_n]

# Sample pairs
set_input_delay  {*}$outside -max $boundary_budget [get_ports {smp_valid smp_ref[*] smp_rx[*]}]
set_input_delay  {*}$outside -min 0                [get_ports {smp_valid smp_ref[*] smp_rx[*]}]
set_output_delay {*}$outside -max $boundary_budget [get_ports smp_ready]
set_output_delay {*}$outside -min 0                [get_ports smp_ready]

# Pass control
set_input_delay  {*}$outside -max $boundary_budget [get_ports pass_start]
set_input_delay  {*}$outside -min 0                [get_ports pass_start]
set_output_delay {*}$outside -max $boundary_budget [get_ports pass_done]
set_output_delay {*}$outside -min 0                [get_ports pass_done]

# Tap and step-size access
set_input_delay  {*}$outside -max $boundary_budget [get_ports {cfg_req cfg_we cfg_sel cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min 0                [get_ports {cfg_req cfg_we cfg_sel cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $boundary_budget [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0                [get_ports {cfg_ack cfg_rdata[*]}]

# Cancelled samples
set_input_delay  {*}$outside -max $boundary_budget [get_ports out_ready]
set_input_delay  {*}$outside -min 0                [get_ports out_ready]
set_output_delay {*}$outside -max $boundary_budget [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0                [get_ports {out_valid out_data[*]}]

# Scan chains
set_input_delay  {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0            [get_ports {scan_out[*]}]
