# ============================================================================
# signoff.toml : sign-off of release 1.3.1, the metal-only ECO
# ============================================================================

include = ["signoff/ecr_top.limits.toml", "signoff/goals/ecr_top.toml"]
name    = "ecr_top_1_3_1"
design  = "$design"

# The top after the metal-only ECO, with its design description, RTL and
# testbench patched in the build folder
[vars]
build   = "build"
design  = "build/eco/pass_ended/src/design.json"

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

# ----------------------------------------------------------------------------
# Modes and files
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/ecr_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/ecr_top_shift.sdc"]

# The top after the ECO, and the netlist that synthesis gives for the
# patched RTL
[files]
synth = "$build/eco/pass_ended/synth/netlist.v"
def   = "$build/ecr_top/flow/results/asap7/ecr_top/eco_pass_ended/6_final.def"
gds   = "$build/ecr_top/flow/results/asap7/ecr_top/eco_pass_ended/6_final.gds"

# Release 1.3's routed top. The ECO adds, removes and moves no cell, so base
# layers, placement and the clock tree stay as they were, but for the spare
# flop that the ECO hangs on a clock leaf. The layers named here are those
# that must be unchanged: the cells' own contacts, the upper signal layers,
# the grid and the trunks.
[frozen]
start  = "$build/ecr_top/flow/results/asap7/ecr_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g07_sdfh_0"]
reason = "the spare flop of group g07 becomes the pass_ended register and takes its clock from the leaf clknet_leaf_119_core_clk_always_on"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The partition, hardened once and placed four times, with the abstract and
# timing views that the top's layout read
[[macro]]
name   = "ecr_canceller"
lef    = "$build/ecr_canceller/abstract/ecr_canceller.lef"
gds    = "$build/ecr_canceller/flow/results/asap7/ecr_canceller/base/6_final.gds"
lib    = { slow = "$build/ecr_canceller/abstract/ecr_canceller_slow.lib", typical = "$build/ecr_canceller/abstract/ecr_canceller_typical.lib", fast = "$build/ecr_canceller/abstract/ecr_canceller_fast.lib" }
report = "$build/ecr_canceller/signoff/report.json"

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "usin_zero"
modes     = ["func"]
output_ns = [0.0, 1.1]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.4]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ds_rst_n", "us_rst_n", "reg_rst_n"]
reason = "each reset is released through ecr_reset_sync in every domain that sees it"

[[crossing]]
scheme = "synchroniser"
from   = ["u_capture_ds.g_downstream.u_fifo.write_gray", "u_capture_ds.g_downstream.u_fifo.read_gray",
          "u_capture_us.g_upstream.u_fifo.write_gray", "u_capture_us.g_upstream.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, each bit into a two-flop ecr_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_port.req_held", "u_regs.ack_core", "u_regs.offs_req_tgl", "u_capture_us.offs_ack_tgl"]
reason = "request and acknowledge of the register port and of the offset transfer, each into a two-flop ecr_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.capture_en", "u_capture_ds.started", "u_capture_us.started",
          "u_capture_ds.overflow_toggle", "u_capture_us.overflow_toggle",
          "u_rst_core.srst_n", "u_rst_us.srst_n"]
reason = "capture enable, stream state, overflow toggles and reset state, levels or toggles into a two-flop ecr_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_capture_ds.g_downstream.u_fifo.storage", "u_capture_us.g_upstream.u_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_port.addr_held", "u_regs.u_port.we_held", "u_regs.u_port.wdata_held"]
reason = "register address and data, held while the request is high and taken once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_data"]
reason = "register read data, held while the acknowledge is high and taken once the synchronized acknowledge arrives"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.offs_chan", "u_regs.offs_value"]
reason = "offset channel and value, held while the transfer toggle crosses and applied after it arrives"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, "u_canceller_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop but the synchronizers for its scan twin, puts a segment of the top's core_clk flops ahead of each partition chain's scan_in pin, stitches one more chain a clock and joins the partitions' chains; the partitions' scan_in pins, which only the SI pins of their scan flops read and which a top segment now drives, are held at 0 for the comparison like scan_en"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "ecr_ring_write"
text   = ["end else if (ds_start && us_start) begin"]
reason = "the upstream stream starts only after ds_started has crossed two us_clk synchronizer flops and its path has one stage more, and the write pipeline never stalls, so the first channel-0 words of the two streams never reach the write stage in the same cycle"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["bf_report[19]", "bf_report[20]", "bf_report[21]", "bf_report[22]", "bf_report[23]", "bf_report[24]", "bf_report[25]", "bf_report[26]", "bf_report[27]", "bf_report[28]", "bf_report[29]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "reserved bits: a burst report carries its count in bits 18 to 0 and its channel in 31 to 30, and no register has a writable field above bit 17"
