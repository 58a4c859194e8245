{
  "top": "polecat_tile",
  "files": [
    "rtl/polecat_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/constant_register.sv",
    "rtl/chain_xbar.sv",
    "rtl/chain_sched.sv",
    "rtl/momentum_unit.sv",
    "rtl/chi2_engine.sv",
    "rtl/chain_merge.sv",
    "rtl/chain_fitter.sv",
    "rtl/seg_store.sv",
    "rtl/record_queue.sv",
    "rtl/rank_unit.sv",
    "rtl/tile_regs.sv",
    "rtl/polecat_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.926,
      "target_ns": 0.926
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "polecat_mtp_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/event_counter.sv",
      "rtl/seg_ingress.sv",
      "rtl/reg_port.sv",
      "rtl/cfg_bus.sv",
      "rtl/duplicate_filter.sv",
      "rtl/best_eight.sv",
      "rtl/cand_merge.sv",
      "rtl/top_regs.sv",
      "rtl/polecat_mtp.sv",
      "tb/polecat_mtp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=sparse",
      "+test=errors",
      "+test=sectors",
      "+test=directed",
      "+test=registers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=stop",
      "+test=datapath",
      "+test=saturated"
    ],
    "instance": "dut.u_tile_0",
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/polecat_tile.settings.tcl",
    "sdc": [
      "constraints/polecat_tile.func.sdc",
      "constraints/polecat_tile.drivers.sdc"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/polecat_model.py",
  "macros": [],
  "platform": "asap7",
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
