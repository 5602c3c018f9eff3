include = "signoff/ase_part.limits.toml"
design = "designs/ase_part.json"

[files]
synth = "build/ase_part/synth/1_synth.v"
odb = "build/ase_part/final/6_final.odb"
gds = "build/ase_part/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ase_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ase_part_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the ports stand in the RTL with their outputs driven low"
