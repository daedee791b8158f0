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

# Scan ports carry no data in this mode. They keep a budget of 40% of their chain's
# period so that the chain ends stay timed.
set scan_share 0.4

source constraints/ecr_top_ports.sdc
