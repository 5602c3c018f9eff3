{
  "top": "ase_part",
  "files": ["rtl/common/ase_pkg.sv", "rtl/common/ase_[!p]*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ase_tb",
    "files": ["rtl/top/*.sv", "tb/ase_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_part0",
    "plusargs": ["+test=workload +case=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ase_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ase_part/config.mk", "sdc": ["constraints/ase_part_func.sdc"]},
  "goal": {"figure": "bench_imaging_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
