`verilator_config
// kit models and the clock gate stand-in are not ours to lint
lint_off -file "*/RM_IHPSG13_*"
lint_off -file "*/sg13g2_slgcp_1.v"
// scan is stitched by the flow, and the partition has no synchronizer for test_mode to bypass
lint_off -rule UNUSEDSIGNAL -file "*/ase_part.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/ase_part.sv" -match "*'test_mode'*"
