# ============================================================================
# ecr_top_func.sdc : functional mode with uncertainty no path meets
# ============================================================================

source constraints/ecr_top_func.sdc

# 600 ps of setup uncertainty leaves 400 ps of the core_clk period, and 200 ps
# of hold uncertainty exceeds every short path's margin.
set_clock_uncertainty -setup 600 [get_clocks core_clk]
set_clock_uncertainty -hold  200 [get_clocks core_clk]
