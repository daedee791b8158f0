# ============================================================================
# ecr_top-compact-eco.toml : goals of release 1.2's functional ECO
# ============================================================================

# The changed cone that synthesis gives for the patched RTL holds 326 cells
# (307 gates and 19 registers), so the ECO may add at most 489.
[[goal]]
figure = "cells_added"
max    = 489

[[goal]]
figure = "cells_moved"
max    = 0

# Not below release 1.0's top at sign-off
[[goal]]
figure = "setup_slack_ns"
min    = 0.0497

[[goal]]
figure = "hold_slack_ns"
min    = 0.0081
