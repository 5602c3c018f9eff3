include = "signoff/ase_part.limits.toml"
design = "designs/ase_part.json"

[files]
synth = "build/ase_part/synth/1_synth.v"
odb = "build/ase_part/9_final.odb"
gds = "build/ase_part/9_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the factor SRAM of the top, which the top's bench instantiates around the partition
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

# port budgets, derived in the flow chapter under "Port budgets"
[[timing.port]]
name = "*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15.0
against = "mean"

[[timing.port]]
name = ["cap_*", "pix_*", "dly_*", "psum_*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.macro_pin]]
name = ["u_slice*/u_bank/u_macro/A_DOUT*"]
reason = "the kit's Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, a unit slip for 0.064 pF that no driven net meets; the SDC holds these pins to 0.064 pF"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer of its own; the test-mode reset bypass that test_mode selects sits in the top, and the port stays so that all five scan controls reach every partition alike"
