# ============================================================================
# ecr_canceller.toml : sign-off configuration of the canceller partition
# ============================================================================

include = ["signoff/ecr_canceller.limits.toml", "signoff/goals/ecr_canceller.toml"]
name    = "ecr_canceller"
design  = "designs/ecr_canceller.json"

# The build folder, which another checkout or release run may move
[vars]
build   = "build"

# ----------------------------------------------------------------------------
# Ring macro, simulated in the top's testbench
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

# ----------------------------------------------------------------------------
# Modes and files
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ecr_canceller_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ecr_canceller_shift.sdc"]

# Routed partition, as the flow's final stage leaves it
[files]
synth = "$build/ecr_canceller/synth/netlist.v"
def   = "$build/ecr_canceller/flow/results/asap7/ecr_canceller/base/6_final.def"
gds   = "$build/ecr_canceller/flow/results/asap7/ecr_canceller/base/6_final.gds"

# ----------------------------------------------------------------------------
# Port budgets, taken from the top (constraints/ecr_canceller_func.sdc)
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop for its scan twin and stitches four chains by location"
