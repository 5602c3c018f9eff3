`verilator_config

// the package is shared by the whole top, the clock gate model is a kit stand-in
lint_off -rule UNUSEDPARAM -file "*/ase_pkg.sv"
lint_off -file "*/sg13g2_slgcp_1.v"

// coefficients above h = (ENV_TAPS - 1) / 2 are not built
lint_off -rule UNUSEDSIGNAL -file "*/ase_post.sv" -match "*coef_*"

// kit memory models
lint_off -file "*/RM_IHPSG13_*"
