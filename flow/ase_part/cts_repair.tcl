source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl

# The buffers taken off the banks' clocks leave the resizer with stale tree data in the session that built the
# tree (repair_design then stops with a segmentation fault), so the repair after the tree runs in its own session.
set ::clock_tree_built 1
ase_open
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every port that switches gets its own buffer, so that the top sees one known load and driver.
buffer_ports -inputs -outputs

# Electrical repair keeps a margin under the Liberty's slew and capacitance limits, which the routed wires and
# the slow corner's extraction at 1.12 times nominal capacitance use up. The flow's own slew limit keeps weak
# gates off long wires, where an error in the wire estimate grows into a large error in delay. The SDC sets no
# such limit, so sign-off is not affected.
set_max_transition $part(max_slew) [current_design]
repair_design -slew_margin $part(slew_margin) -cap_margin $part(cap_margin)

# setup repair, then hold at both corners with the hold cells alone
repair_timing -setup -setup_margin $part(setup_band_cts) -repair_tns 100
detailed_placement

ase_buffers_only hold
repair_timing -hold -hold_margin $part(hold_margin)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
ase_check_constraints

estimate_parasitics -placement
ase_report_stage cts
ase_report_paths cts
ase_write_endpoints cts

write_verilog [string map {.odb.partial .v} $::env(ASE_OUT)]
ase_write
