# ============================================================================
# ecr_canceller.toml : sign-off configuration of the canceller partition
# ============================================================================

include = "signoff/ecr_canceller.limits.toml"
design  = "designs/ecr_canceller.json"

# ----------------------------------------------------------------------------
# Ring macro, simulated in the top's testbench
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]
