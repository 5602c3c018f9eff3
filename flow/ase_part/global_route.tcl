source $::env(ASE_ROOT)/flow/common/stage.tcl
source $::env(ASE_ROOT)/flow/ase_part/settings.tcl
source $::env(ASE_ROOT)/flow/ase_part/report.tcl
set ::clock_tree_built 1
ase_open
set_propagated_clock [all_clocks]

# a diode in front of each bank input (flow/common/antenna.tcl)
source $::env(ASE_ROOT)/flow/common/antenna.tcl
puts "global_route: [ase_sram_input_diodes $part(antenna_diode) $part(halo_y)] diodes at the banks' inputs"
detailed_placement
global_connect

# The capacity adjustments apply here only, so that placement saw the full tracks. The partition's own wire
# capacitance follows.
source $::env(ASE_TECH_DIR)/route_adjust.tcl
source $::env(ASE_ROOT)/flow/ase_part/layer_rc.tcl
tee -variable routing {global_route -congestion_iterations 100 -congestion_report_file $::env(ASE_REPORTS)/congestion.rpt -verbose}
regexp {Total\s+\d+\s+\d+\s+\S+\s+(\d+)} $routing found overflow

estimate_parasitics -global_routing
ase_report_stage global_route_before_repair [list "overflow $overflow"]

# setup repair on the routed estimates, incremental so that only changed nets are rerouted
global_route -start_incremental
set_max_transition $part(max_slew) [current_design]
repair_design -slew_margin $part(slew_margin) -cap_margin $part(cap_margin)
repair_timing -setup -setup_margin $part(setup_band_global_route) -repair_tns 100
detailed_placement
global_route -end_incremental

# Electrical repair once more on the routes of the nets that repair made. The buffers that the first round put in
# front of a bank's mask pins are timed on estimated wires until the nets are routed, and one such pin came out
# of sign-off's extraction at 0.606 ns against the bank's limit of 0.595 ns (run part_slew_050).
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $part(slew_margin) -cap_margin $part(cap_margin)
ase_buffers_only hold
repair_timing -hold -hold_margin $part(hold_margin)
puts "global_route: [ase_sram_diodes_reconnect] diodes moved back onto the nets of their bank inputs"
# a diode beside each gate behind an input port (flow/common/antenna.tcl)
puts "global_route: [ase_port_input_diodes $part(antenna_diode)] diodes beside the gates behind the input ports"
detailed_placement
global_route -end_incremental

# antennas
repair_antennas $part(antenna_diode) -iterations 5 -ratio_margin $part(antenna_margin)
check_placement -verbose

# Fill goes in before detailed routing, with plain fill cells only, since decap cells break the kit's M1.b.
filler_placement $part(fill_cells)
check_placement -verbose
global_connect
ase_check_constraints

estimate_parasitics -global_routing
ase_report_stage global_route [list "overflow $overflow"]
ase_report_paths global_route
ase_write_endpoints global_route
ase_write_net_caps global_route

ase_write
