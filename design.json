{
  "top": "ase_top",
  "files": [
    "rtl/common/ase_pkg.sv",
    "rtl/common/ase_[!p]*.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "ase_tb",
    "files": [
      "tb/ase_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=frames +case=single +readback=1",
      "+test=backpressure +case=backpressure",
      "+test=settings +case=settings",
      "+test=resets +case=single",
      "+test=minreset +seed=1",
      "+test=frames +case=impulse +readback=1",
      "+test=frames +case=edges +readback=1",
      "+test=frames +case=none_found,one_point,two_points,alternating,coefficients,silence",
      "+test=errors +case=single"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ase_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "ase_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ase_top/config.mk",
    "sdc": [
      "constraints/ase_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_imaging_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
