{
  "top": "ase_part",
  "files": [
    "rtl/common/ase_pkg.sv",
    "rtl/common/ase_[!p]*.sv",
    "rtl/part/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ase_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/ase_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=frames +case=single +readback=1",
      "+test=backpressure +case=backpressure",
      "+test=settings +case=settings",
      "+test=resets +case=single",
      "+test=minreset +seed=1",
      "+test=frames +case=impulse +readback=1",
      "+test=frames +case=edges +readback=1",
      "+test=frames +case=none_found,one_point,two_points,alternating,coefficients",
      "+test=errors +case=single"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ase_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ase_part/config.mk",
    "sdc": [
      "constraints/ase_part_func.sdc"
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
