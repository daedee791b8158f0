# ============================================================================
# ecr_canceller_views.sdc : canceller partition, for its timing views
# ============================================================================

# Units: ps and fF

# The views carry the partition's own arcs, clock tree included. Drivers,
# loads, derates, uncertainty and port budgets are left to the top, which
# applies its own to the instance. A driving cell here would be counted into
# every arc of the views.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 [get_ports core_clk]
