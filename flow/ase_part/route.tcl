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

# Antenna diodes that the router still needs take the place of fill, so the fill is lifted and put back. The
# rerouting can leave a new net over the ratio (one on Metal3 in the clean build of 25 December 2026), so the
# repair is repeated, and the stage fails if a net is still over after three rounds.
tee -variable antennas {check_antennas}
for {set round 0} {$round < 3 && ![regexp {Found 0 net violations} $antennas]} {incr round} {
  remove_fillers
  repair_antennas $part(antenna_diode) -iterations 5 -ratio_margin $part(antenna_margin)
  filler_placement $part(fill_cells)
  check_placement -verbose
  global_connect
  detailed_route -output_drc $::env(ASE_REPORTS)/route_drc.rpt \
    -droute_end_iter $part(route_iterations) -verbose 1
  set violations [detailed_route_num_drvs]
  tee -variable antennas {check_antennas}
}
regexp {Found (\d+) net violations} $antennas found antenna_nets
if {$antenna_nets} {
  ase_fail "$antenna_nets nets break an antenna rule after $round rounds of repair"
}

# timing waits for extraction in the final stage
ase_report route [list \
  "router_violations $violations" \
  "antenna_nets $antenna_nets" \
  "cell_area_um2 [format %.0f [ase_cell_area]]" \
  "instances [llength [[ord::get_db_block] getInsts]]"]
ase_write
