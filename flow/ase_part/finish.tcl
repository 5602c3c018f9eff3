source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
set ::clock_tree_built 1
ase_open
set_propagated_clock [all_clocks]

# supplies of the diodes and fill
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The database and DEF are written before extraction, which drops the router's patches.
set final [string map {.odb.partial {}} $::env(ASE_OUT)]
write_def $final.def
write_verilog -remove_cells [concat $part(fill_cells) $part(antenna_diode)] $final.v
ase_write

# Extracted figures at both corners. The kit's rules are nominal only, so the slow corner takes 1.12 times their
# capacitance and the fast corner 0.88 times, as sign-off does. The typical view reads the nominal file. Each
# adjust_rc scales the extraction as it came, not the last scaling: up to build rel_15 the fast file, written with
# the factor 0.88 / 1.12, held 0.786 times nominal, and so did the fast timing view made from it.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $final.spef
adjust_rc -cc_factor $part(rc_slow) -gndc_factor $part(rc_slow)
write_spef ${final}_slow.spef
adjust_rc -cc_factor $part(rc_fast) -gndc_factor $part(rc_fast)
write_spef ${final}_fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner ${final}_$corner.spef
}
ase_report_stage final
ase_report_paths final
ase_write_endpoints final
ase_write_net_caps final
