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

# Scan ports carry no data in this mode. They keep a budget of 40% of the period so
# that the chain ends stay timed.
set scan_budget 400

source constraints/ecr_canceller_ports.sdc
