include = "signoff/ase_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ase_top/synth/1_synth.v"
odb = "build/ase_top/final/6_final.odb"
gds = "build/ase_top/final/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the hardened partition, placed four times, with the views written from its routed database
[[macro]]
name = "ase_part"
lef = "build/ase_part/views/ase_part.lef"
gds = "build/ase_part/9_final.gds"
lib = { slow = "build/ase_part/views/ase_part_slow.lib", typical = "build/ase_part/views/ase_part_typ.lib", fast = "build/ase_part/views/ase_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ase_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ase_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the ports stand in the RTL with their outputs driven low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through its own two-stage synchronizer"

# scan ports in functional mode: the flow times them at the core period, 40% of it outside
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
