source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
top_open

# both corners of the routed top for the ECO, at 1.12 and 0.88 times the kit's nominal capacitance as in the
# finishing stage
set base $::env(ASE_SPEF_BASE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${base}_slow.spef.partial
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef ${base}_fast.spef.partial
foreach corner {slow fast} {
  file rename -force ${base}_$corner.spef.partial ${base}_$corner.spef
}
