{
  "top": "ecr_top",
  "files": [
    "rtl/ecr_pkg.sv",
    "rtl/ecr_sync.sv",
    "rtl/ecr_reset_sync.sv",
    "rtl/ecr_clock_gate.sv",
    "rtl/ecr_async_fifo.sv",
    "rtl/ecr_capture.sv",
    "rtl/ecr_secded_enc.sv",
    "rtl/ecr_secded_dec.sv",
    "rtl/ecr_ring.sv",
    "rtl/ecr_ring_write.sv",
    "rtl/ecr_ctrl_counter.sv",
    "rtl/ecr_read_seq.sv",
    "rtl/ecr_replay_ctrl.sv",
    "rtl/ecr_regs_port.sv",
    "rtl/ecr_regs.sv",
    "rtl/ecr_replay_out.sv",
    "rtl/ecr_canc_cmul.sv",
    "rtl/ecr_canc_fifo.sv",
    "rtl/ecr_canc_filter.sv",
    "rtl/ecr_canc_history.sv",
    "rtl/ecr_canc_taps.sv",
    "rtl/ecr_canc_update.sv",
    "rtl/ecr_canceller.sv",
    "rtl/ecr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ds_clk", "period_ns": 2.44140625, "target_ns": 2.44140625},
    {"port": "us_clk", "period_ns": 2.44140625, "target_ns": 2.44140625},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ds_rst_n", "active": "low", "sync": false},
    {"port": "us_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ecr_tb",
    "files": ["tb/ecr_ref_pkg.sv", "tb/ecr_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=registers +seed=2",
      "+test=freeze +seed=3",
      "+test=release +seed=4",
      "+test=alignment +seed=5",
      "+test=wrap +seed=6",
      "+test=reset_alone +seed=7",
      "+test=reset_handshake +seed=8",
      "+test=reset_start +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=acceptance +seed=10",
      "+test=start_reset +seed=11",
      "+test=cancel +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ecr_ref_pkg.sv",
  "macros": ["fakeram7_2048x39", "ecr_canceller"],
  "platform": "asap7",
  "flow": {"config": "flow/ecr_top/config.mk", "sdc": ["constraints/ecr_top_func.sdc", "constraints/ecr_top_shift.sdc"]},
  "goal": {"figure": "pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
