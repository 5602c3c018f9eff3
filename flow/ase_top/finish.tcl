source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
set ::clock_tree_built 1
top_open
set_propagated_clock [all_clocks]

# supplies of the diodes and fill
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the router's patches.
set final [string map {.odb.partial {}} $::env(ASE_OUT)]
write_def $final.def
# the diodes stay in the netlist, since the extracted parasitics name them
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $final.v
ase_write

# Extracted figures at both corners, at 1.12 and 0.88 times the kit's nominal capacitance (each adjust_rc scales the
# extraction as it came; see extract.tcl).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $final.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${final}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${final}_fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner ${final}_$corner.spef
}
# The port budgets count from the mean clock arrival, so the SDC is read again once the wires have their
# parasitics. Read only by top_open, before any parasitics, the budgets moved 27 of build rel_6's 500 worst setup
# endpoints by up to 0.254 ns, and build rel_9's hold at slow read -0.030 ns where it is +0.105 ns.
top_read_budgets
ase_report_stage final
ase_report_paths final
ase_write_endpoints final
ase_write_net_caps final
