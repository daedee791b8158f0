# ============================================================================
# ecr_top-eco.toml : sign-off configuration of release 1.2's ECO'd top
# ============================================================================

include = ["signoff/ecr_top.limits.toml", "signoff/goals/ecr_top-compact.toml", "signoff/goals/ecr_top-compact-eco.toml"]
name    = "ecr_top-compact-eco"
design  = "$design"

# The compact top after the functional ECO, with its design description,
# RTL and testbench patched in the build folder
[vars]
build  = "build/compact"
design = "build/compact/eco/src/design.json"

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

# The ECO'd top, and the netlist that synthesis gives for the patched RTL
[files]
synth = "$build/eco/synth/netlist.v"
def   = "$build/ecr_top/flow/results/asap7/ecr_top/eco/6_final.def"
gds   = "$build/ecr_top/flow/results/asap7/ecr_top/eco/6_final.gds"

# Release 1.1's routed top. Placement counts removed cells, and the clock
# tree its new sinks. The removed cells are the old cone's gates that the
# changed registers no longer read (156 from synthesis, 18 repair buffers
# and gates behind them), as the ECO's netlist step lists them in
# 7_1_eco_removed.txt. New cells carry the prefix eco_ and change none of the
# kept kinds.
[frozen]
start  = "$build/ecr_top/flow/results/asap7/ecr_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.u_pass_done.count*", "u_regs.pass_step*",
          "_24543_", "_24544_", "_24546_", "_24547_", "_24548_", "_24549_",
          "_24550_", "_24553_", "_24554_", "_24558_", "_24562_", "_24564_",
          "_24565_", "_24566_", "_24567_", "_24570_", "_24571_", "_24572_",
          "_24573_", "_24574_", "_24575_", "_24576_", "_24577_", "_24578_",
          "_24579_", "_24580_", "_24581_", "_24582_", "_24583_", "_24584_",
          "_24585_", "_24586_", "_24587_", "_24588_", "_24589_", "_24590_",
          "_24591_", "_24592_", "_24593_", "_24594_", "_24595_", "_24596_",
          "_24597_", "_24598_", "_24599_", "_24601_", "_24602_", "_24603_",
          "_24604_", "_24605_", "_24606_", "_24607_", "_24608_", "_24609_",
          "_24610_", "_24611_", "_24612_", "_24613_", "_24614_", "_24615_",
          "_24616_", "_24617_", "_24618_", "_24619_", "_24620_", "_24621_",
          "_24622_", "_24623_", "_24624_", "_24625_", "_24626_", "_24627_",
          "_24628_", "_24629_", "_24630_", "_24631_", "_24632_", "_24633_",
          "_24634_", "_24635_", "_24636_", "_24637_", "_24638_", "_24639_",
          "_24641_", "_24642_", "_24643_", "_24644_", "_24645_", "_24646_",
          "_24647_", "_24648_", "_24649_", "_24650_", "_24651_", "_24652_",
          "_24653_", "_24654_", "_24655_", "_24656_", "_24657_", "_24658_",
          "_24659_", "_24660_", "_24661_", "_24662_", "_24663_", "_24664_",
          "_24665_", "_24666_", "_24667_", "_24668_", "_24669_", "_24670_",
          "_24671_", "_24672_", "_24673_", "_24674_", "_24675_", "_24676_",
          "_24677_", "_24678_", "_24680_", "_24681_", "_24682_", "_24686_",
          "_24687_", "_24688_", "_24689_", "_24690_", "_24691_", "_24692_",
          "_24693_", "_24694_", "_24695_", "_24696_", "_24697_", "_24698_",
          "_24699_", "_24700_", "_24701_", "_24702_", "_24703_", "_24704_",
          "_24705_", "_24706_", "_24707_", "_24708_", "_24709_", "_24710_",
          "_24711_", "_24712_", "_24713_", "_24714_", "_24715_", "_24716_",
          "rebuffer930", "rebuffer938", "rebuffer943", "rebuffer956", "rebuffer1284", "rebuffer6188",
          "rebuffer6460", "rebuffer6462", "rebuffer6463", "rebuffer6931", "rebuffer6932", "rebuffer10910",
          "rebuffer16921", "rebuffer17192", "rebuffer17362", "rebuffer23179", "remap21924", "remap21925"]
reason = "u_regs.u_pass_done.count* and u_regs.pass_step* are the new registers of PASS_DONE, added as sinks to leaves of the always-on tree next to the register block; the other names are the dead gates of the read-data multiplexer and their repair buffers, which the ECO removes"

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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout flow swaps every flop but the synchronizers for its scan twin and stitches one chain a clock, then joins the partitions' chains"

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
