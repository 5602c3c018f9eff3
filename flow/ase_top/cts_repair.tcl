source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl

# repair runs in a session of its own after the tree, as in the partition's flow
set ::clock_tree_built 1
top_open
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The flow's own slew limit keeps weak gates off long wires. The SDC sets none, so sign-off is not affected.
set_max_transition 0.75 [current_design]
set_dont_use [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2}]
repair_design -slew_margin 20 -cap_margin 20

# setup, then hold at both corners with the hold cells alone
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_pin_swap
detailed_placement

ase_buffers_only hold
repair_timing -hold -hold_margin 0.06
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
top_check_constraints

estimate_parasitics -placement
ase_report_stage cts
ase_report_paths cts

write_verilog [string map {.odb.partial .v} $::env(ASE_OUT)]
ase_write
