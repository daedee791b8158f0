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

set scan_budget 4000

source constraints/ecr_canceller_ports.sdc
