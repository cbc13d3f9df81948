{
  "top": "sched_tile",
  "files": [
    "rtl/common/clock_gate.v",
    "rtl/common/reset_sync.v",
    "rtl/common/rr_arbiter.v",
    "rtl/tile/request_decode.v",
    "rtl/tile/voq_state.v",
    "rtl/tile/spine_port.v",
    "rtl/tile/request_register.v",
    "rtl/tile/aged_mask.v",
    "rtl/tile/busy_map.v",
    "rtl/tile/request_arbiter.v",
    "rtl/tile/grant_arbiter.v",
    "rtl/tile/sched_tile.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952}
  ],
  "reset": {"port": "reset", "active": "high", "sync": true},
  "bench": {
    "top": "sched_tb",
    "files": [
      "rtl/top/reset_control.v",
      "rtl/top/status_ingress.v",
      "rtl/top/spine_column.v",
      "rtl/top/spine.v",
      "rtl/top/grant_egress.v",
      "rtl/top/grant_counters.v",
      "rtl/top/sram_64x256.v",
      "rtl/top/sram_bist.v",
      "rtl/top/age_sweep.v",
      "rtl/top/sweep_control.v",
      "rtl/top/axi_regs.v",
      "rtl/top/sched_top.v",
      "models/fakeram7_64x256.v",
      "tb/drrm_model.sv",
      "tb/sched_tb.sv"
    ],
    "instance": "dut.u_tile_0",
    "defines": ["SCHED_TILE_DEFAULTS"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=packets",
      "+test=classes",
      "+test=ageing",
      "+test=axi",
      "+test=resets",
      "+test=reset_axi",
      "+test=bist",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/drrm_model.sv",
  "macros": [
    {"name": "fakeram7_64x256", "model": "models/fakeram7_64x256.v"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/sched_tile/config.mk", "sdc": ["constraints/sched_tile_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
