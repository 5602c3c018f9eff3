source $::env(ASE_ROOT)/flow/ase_top/setup.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
set ::clock_tree_built 1
top_open
set_propagated_clock [all_clocks]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# detailed routing
detailed_route -output_drc $::env(ASE_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

# antennas on the detailed routes, with the partition's margin (flow/common/antenna.tcl)
source $::env(ASE_ROOT)/flow/common/antenna.tcl
ase_route_antennas sg13g2_antennanp 20 $fill_cells {
  detailed_route -output_drc $::env(ASE_REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [detailed_route_num_drvs]
}
tee -variable antennas {check_antennas}
regexp {Found (\d+) net violations} $antennas found antenna_nets

ase_report route [list \
  "router_violations $violations" \
  "antenna_nets $antenna_nets" \
  "cell_area_um2 [format %.0f [ase_cell_area]]" \
  "instances [llength [[ord::get_db_block] getInsts]]"]
ase_write
