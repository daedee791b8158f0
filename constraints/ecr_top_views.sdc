# ============================================================================
# ecr_top_views.sdc : top level, for its timing views
# ============================================================================

# Units: ps and fF

# The views carry the block's own arcs, its clock trees included. Drivers,
# loads, derates, uncertainty and port budgets are left to the chip, which
# applies its own to the instance. A driving cell here would be counted into
# every arc of the views.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000       [get_ports core_clk]
create_clock -name ds_clk   -period 2441.40625 [get_ports ds_clk]
create_clock -name us_clk   -period 2441.40625 [get_ports us_clk]
create_clock -name reg_clk  -period 10000      [get_ports reg_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The views are of functional mode, with the scan enable held low.
set_case_analysis 0 [get_ports scan_en]
