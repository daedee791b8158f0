# ============================================================================
# ecr_canceller_func.sdc : canceller partition, functional mode
# ============================================================================

# Units: ps and fF

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The pin carries core_clk after the partition's regional gate in the top.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low, so every scan flop captures its data input.
set_case_analysis 0 [get_ports scan_en]

source constraints/ecr_canceller_common.sdc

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

# Reset
set_input_delay  {*}$outside -max 600 [get_ports core_srst_n]
set_input_delay  {*}$outside -min 0   [get_ports core_srst_n]

# Sample pairs
set_input_delay  {*}$outside -max 600 [get_ports {smp_valid smp_ref[*] smp_rx[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {smp_valid smp_ref[*] smp_rx[*]}]
set_output_delay {*}$outside -max 600 [get_ports smp_ready]
set_output_delay {*}$outside -min 0   [get_ports smp_ready]

# Pass control
set_input_delay  {*}$outside -max 600 [get_ports pass_start]
set_input_delay  {*}$outside -min 0   [get_ports pass_start]
set_output_delay {*}$outside -max 600 [get_ports pass_done]
set_output_delay {*}$outside -min 0   [get_ports pass_done]

# Tap and step-size access
set_input_delay  {*}$outside -max 600 [get_ports {cfg_req cfg_we cfg_sel cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {cfg_req cfg_we cfg_sel cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 600 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0   [get_ports {cfg_ack cfg_rdata[*]}]

# Cancelled samples
set_input_delay  {*}$outside -max 600 [get_ports out_ready]
set_input_delay  {*}$outside -min 0   [get_ports out_ready]
set_output_delay {*}$outside -max 600 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -min 0   [get_ports {out_valid out_data[*]}]

# Scan ports carry no data in this mode. They keep the boundary budget, so that the
# chain ends stay timed.
set_input_delay  {*}$outside -max 600 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 600 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[*]}]
