{
  "top": "bistort_dqe",
  "files": [
    "rtl/dqe_sync.v",
    "rtl/dqe_reset_sync.v",
    "rtl/dqe_clock_gate.v",
    "rtl/dqe_sram_256x64.v",
    "rtl/dqe_sram_256x128.v",
    "rtl/dqe_reg_port.v",
    "rtl/dqe_regs.v",
    "rtl/dqe_dispatch.v",
    "rtl/dqe_rate_load.v",
    "rtl/dqe_out_merge.v",
    "rtl/dqe_last_search.v",
    "rtl/dqe_traceback.v",
    "rtl/dqe_lane_front.v",
    "rtl/dqe_lane_position.v",
    "rtl/dqe_lane_record.v",
    "rtl/dqe_lane_trellis.v",
    "rtl/dqe_lane.v",
    "rtl/bistort_dqe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 3.636,
      "target_ns": 3.636
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bistort_dqe_tb",
    "files": [
      "tests/tb/bistort_dqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+1",
      "+test=mixed +verilator+rand+reset+2 +verilator+seed+2",
      "+test=backpressure +verilator+rand+reset+2 +verilator+seed+3",
      "+test=regs +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_reg +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=sram_rewrite +verilator+rand+reset+2 +verilator+seed+8",
      "+test=directed +verilator+rand+reset+2 +verilator+seed+9",
      "+test=random +seed=1 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dqe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/bistort_dqe_func.sdc",
      "constraints/bistort_dqe_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
