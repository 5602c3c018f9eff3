source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
set ::clock_tree_built 1
ase_open
set_propagated_clock [all_clocks]

# detailed routing
detailed_route -output_drc $::env(ASE_REPORTS)/route_drc.rpt \
  -droute_end_iter $part(route_iterations) -verbose 1
set violations [detailed_route_num_drvs]

# antennas on the detailed routes, with a margin (flow/common/antenna.tcl); the stage fails if a net is still over
source $::env(ASE_ROOT)/flow/common/antenna.tcl
ase_route_antennas $part(antenna_diode) $part(route_antenna_margin) $part(fill_cells) {
  detailed_route -output_drc $::env(ASE_REPORTS)/route_drc.rpt \
    -droute_end_iter $part(route_iterations) -verbose 1
  set violations [detailed_route_num_drvs]
}
tee -variable antennas {check_antennas}
regexp {Found (\d+) net violations} $antennas found antenna_nets
if {$antenna_nets} {
  ase_fail "$antenna_nets nets break an antenna rule after repair"
}

# timing waits for extraction in the final stage
ase_report route [list \
  "router_violations $violations" \
  "antenna_nets $antenna_nets" \
  "cell_area_um2 [format %.0f [ase_cell_area]]" \
  "instances [llength [[ord::get_db_block] getInsts]]"]
ase_write
