# The global-routed top timed on the merged wire estimate (ase_merged_estimate): the stage's figure for the RC
# correlation and the stage margins. Global route itself repairs on the router's estimate, which reads the short
# nets high; this session changes nothing in the database.
source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
source $::env(ASE_ROOT)/flow/common/estimate.tcl
set ::clock_tree_built 1
top_open
set_propagated_clock [all_clocks]
source $::env(ASE_TECH_DIR)/route_adjust.tcl
source $::env(ASE_ROOT)/flow/ase_top/layer_rc.tcl
top_read_budgets -global_routing
ase_merged_estimate $::env(ASE_ROOT)/flow/ase_top
# the port budgets again, on the merged parasitics
top_read_budgets
ase_report_stage global_route_merged
ase_report_paths global_route_merged
ase_write_endpoints global_route_merged
