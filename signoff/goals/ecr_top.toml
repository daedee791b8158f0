# ============================================================================
# ecr_top.toml : goals of the top level
# ============================================================================

# The compact outline takes 13% off the die area of release 1.0.
[[goal]]
figure = "die_area_um2"
max    = 85000

# Not below release 1.0's top at sign-off
[[goal]]
figure = "setup_slack_ns"
min    = 0.0497

[[goal]]
figure = "hold_slack_ns"
min    = 0.0081
