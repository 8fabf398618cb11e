{
  "top": "pucch_demod",
  "files": [
    "rtl/dmrs_jump_pkg.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_pipe.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_sp_32x46.sv",
    "rtl/rf_1r1w_64x64.sv",
    "rtl/rf_1r1w_128x64.sv",
    "rtl/desc_queue.sv",
    "rtl/user_ctrl.sv",
    "rtl/dmrs_gen.sv",
    "rtl/ingest_square_sum.sv",
    "rtl/ingest.sv",
    "rtl/smoother.sv",
    "rtl/cov_accum.sv",
    "rtl/cov_store.sv",
    "rtl/re_buffer.sv",
    "rtl/solver_rsqrt_table.sv",
    "rtl/solver_rsqrt.sv",
    "rtl/solver_norm.sv",
    "rtl/solver_multiply.sv",
    "rtl/solver_column.sv",
    "rtl/solver_lane.sv",
    "rtl/solver.sv",
    "rtl/combiner.sv",
    "rtl/llr_out.sv",
    "rtl/report_out.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_shadow.sv",
    "rtl/pucch_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "pucch_demod_tb",
    "files": [
      "tb/pucch_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=reject",
      "+test=dr_cases",
      "+test=long_user",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=both_reset",
      "+test=taps_resets",
      "+test=both_reset +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pucch_model/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_prb",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}