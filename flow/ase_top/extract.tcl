source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
top_open

# both corners of the routed top for the ECO, at 1.12 and 0.88 times the kit's nominal capacitance as in the
# finishing stage. Each adjust_rc scales the extraction as it came, not the last scaling: the factor 0.88 / 1.12
# that the fast corner took up to build rel_15 wrote 0.786 times nominal, and the ECO's hold repair then read build
# rel_15's worst hold path at the fast corner +0.022 ns where sign-off, at about 0.88 times nominal, read -0.022 ns.
set base $::env(ASE_SPEF_BASE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${base}_slow.spef.partial
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${base}_fast.spef.partial
foreach corner {slow fast} {
  file rename -force ${base}_$corner.spef.partial ${base}_$corner.spef
}
