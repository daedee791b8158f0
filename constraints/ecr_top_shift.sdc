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

set scan_share 0.4

source constraints/ecr_top_ports.sdc
