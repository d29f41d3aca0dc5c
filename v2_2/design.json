{
  "top": "bistort_dqe",
  "files": [
    "build/v2_2/src/rtl/dqe_sync.v",
    "build/v2_2/src/rtl/dqe_reset_sync.v",
    "build/v2_2/src/rtl/dqe_clock_gate.v",
    "build/v2_2/src/rtl/dqe_sram_256x64.v",
    "build/v2_2/src/rtl/dqe_sram_256x128.v",
    "build/v2_2/src/rtl/dqe_reg_port.v",
    "build/v2_2/src/rtl/dqe_regs.v",
    "build/v2_2/src/rtl/dqe_dispatch.v",
    "build/v2_2/src/rtl/dqe_rate_load.v",
    "build/v2_2/src/rtl/dqe_out_merge.v",
    "build/v2_2/src/rtl/dqe_last_search.v",
    "build/v2_2/src/rtl/dqe_traceback.v",
    "build/v2_2/src/rtl/dqe_lane_front.v",
    "build/v2_2/src/rtl/dqe_lane_position.v",
    "build/v2_2/src/rtl/dqe_lane_record.v",
    "build/v2_2/src/rtl/dqe_lane_trellis.v",
    "build/v2_2/src/rtl/dqe_lane.v",
    "build/v2_2/src/rtl/bistort_dqe.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/v2_2/src/tests/tb/bistort_dqe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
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
      "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=lane_off +verilator+rand+reset+2 +verilator+seed+12"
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
    "config": "v2_0/flow/settings.tcl",
    "sdc": [
      "v2_0/constraints/bistort_dqe_func.sdc",
      "v2_0/constraints/bistort_dqe_shift.sdc"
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
