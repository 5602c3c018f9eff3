`verilator_config

// kit memory models and the clock gate stand-in are not ours to clean
lint_off -file "*/RM_IHPSG13_1P_*"
lint_off -file "*/sg13g2_slgcp_1.v"

// package constants are shared by both levels, and each unit uses a few
lint_off -rule UNUSEDPARAM -file "*/ase_pkg.sv"

// scan is stitched by the flow, so the RTL leaves the chain inputs open
lint_off -rule UNUSEDSIGNAL -file "*/ase_top.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/ase_top.sv" -match "*'part_scan_out'*"
lint_off -rule UNUSEDSIGNAL -file "*/ase_part.sv" -match "*'scan_in'*"
lint_off -rule UNUSEDSIGNAL -file "*/ase_part.sv" -match "*'test_mode'*"

// the reset is asynchronous to the logic and only disables the assertions
lint_off -rule SYNCASYNCNET -file "*/ase_top.sv" -match "*core_rst_n*"

// coefficients above h = (ENV_TAPS - 1) / 2 are not built
lint_off -rule UNUSEDSIGNAL -file "*/ase_post.sv" -match "*coef_*"

// the latency check looks back over the partition's whole pipeline on purpose
lint_off -rule TICKCOUNT -file "*/ase_top.sv"
