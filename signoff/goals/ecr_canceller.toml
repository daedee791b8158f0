# ============================================================================
# ecr_canceller.toml : goals of the canceller partition
# ============================================================================

# The upright partition keeps the specification's 60% with its spare cells.
[[goal]]
figure = "utilization"
value  = "cell_area_um2 / core_area_um2"
max    = 0.60

# Not below release 1.0's partition at sign-off
[[goal]]
figure = "setup_slack_ns"
min    = 0.0496

[[goal]]
figure = "hold_slack_ns"
min    = 0.0161
