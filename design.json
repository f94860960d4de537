{
  "top": "wight_dpd",
  "files": [
    "rtl/dpd_accumulator.v",
    "rtl/dpd_apb_bridge.v",
    "rtl/dpd_basis.v",
    "rtl/dpd_capture.v",
    "rtl/dpd_clock_gate.v",
    "rtl/dpd_coef_bank.v",
    "rtl/dpd_cordic_cell.v",
    "rtl/dpd_corr_booth_encoder.v",
    "rtl/dpd_corr_error.v",
    "rtl/dpd_corr_multiplier.v",
    "rtl/dpd_correlator.v",
    "rtl/dpd_divider.v",
    "rtl/dpd_forward.v",
    "rtl/dpd_regs.v",
    "rtl/dpd_reset_sync.v",
    "rtl/dpd_sequencer.v",
    "rtl/dpd_solver.v",
    "rtl/dpd_solver_normalize.v",
    "rtl/dpd_solver_pivot.v",
    "rtl/dpd_solver_update.v",
    "rtl/dpd_sram_128x64.v",
    "rtl/dpd_sram_256x32.v",
    "rtl/dpd_sram_256x64.v",
    "rtl/dpd_sync.v",
    "rtl/dpd_tree.v",
    "rtl/wight_dpd.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wight_dpd_tb",
    "files": [
      "tb/wight_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=align",
      "+test=adapt",
      "+test=batch",
      "+test=errors",
      "+test=apb",
      "+test=resets",
      "+test=reset_sweep",
      "+test=restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/system.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_adapt_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
