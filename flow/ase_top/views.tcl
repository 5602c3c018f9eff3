source $::env(ASE_ROOT)/flow/common/stage.tcl

# One corner a session. With several loaded, the fast view would take the slow clock-to-output and hide hold
# misses at the next level.
set corner $::env(ASE_VIEW_CORNER)
define_corners $corner
foreach lib $::env(ASE_[string toupper $corner]_LIBS) {
  read_liberty -corner $corner $lib
}
read_db $::env(ASE_IN)
source $::env(ASE_TECH_DIR)/route_layers.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# write_timing_model counts an input's driving cell into every arc, so the views are written without one
set ::clock_tree_built 1
rename set_driving_cell ase_set_driving_cell
proc set_driving_cell {args} {}
ase_read_sdc $::env(ASE_SDC)
rename set_driving_cell {}
rename ase_set_driving_cell set_driving_cell

# The parasitics are read after the SDC, since a load set after them is timed wrongly until they are read again,
# which made every clock-to-output of the views 60 to 73 ps late. The views take no port budget.
read_spef $::env(ASE_SPEF)

# the built tree, so the arcs carry the top's clock latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ASE_VIEWS)
write_timing_model -library_name ase_top_$corner $::env(ASE_VIEWS)/ase_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ASE_VIEWS)/ase_top.lef
}
