# ============================================================================
# ecr_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/ecr_top.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Ring macro
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

# ----------------------------------------------------------------------------
# Activity for power: the full-load window of the workload run
# ----------------------------------------------------------------------------

[power]
workload = "test=workload,seed=1"
from_ns  = "full_from_ns"
to_ns    = "full_to_ns"
