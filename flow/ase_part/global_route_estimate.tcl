# The global-routed partition timed on the merged wire estimate (ase_merged_estimate), a report for the RC
# correlation record (make part-merged-estimate). No stage repairs or sets a band on it: global route repairs
# setup, and the stage margins read its band, on the router's estimate (estimate_parasitics -global_routing), whose
# endpoint figure part-rc judges. This session changes nothing in the database.
source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
source $::env(ASE_ROOT)/flow/common/estimate.tcl
set ::clock_tree_built 1
ase_open
set_propagated_clock [all_clocks]
source $::env(ASE_TECH_DIR)/route_adjust.tcl
source $::env(ASE_ROOT)/flow/ase_part/layer_rc.tcl
ase_merged_estimate $::env(ASE_ROOT)/flow/ase_part
ase_report_stage global_route_merged
ase_report_paths global_route_merged
ase_write_endpoints global_route_merged
