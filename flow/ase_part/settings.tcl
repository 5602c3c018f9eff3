# floorplan
set part(utilization) 52
set part(utilization_tolerance) 3
set part(repair_allowance) 6
set part(core_margin_x) 4.80
set part(core_margin_y) 3.78
set part(halo_x) 30
set part(halo_y) 10
set part(pin_layer) Metal3
set part(pin_edge) west

# scan
set part(scan_chains) 4
set part(scan_cells) {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}

# power grid
set part(supply_pin_layer) TopMetal1
set part(metal5_pitch) 22.68
set part(metal5_offset) 5.67
set part(metal5_width) 2.0
set part(topmetal1_pitch) 75.6
set part(topmetal1_width) 2.2

# placement
set part(place_density) 0.60
# Setup guard bands, the slack that each stage repairs to at the slow corner (doc/flow.rst, stage margins). Each
# is derived from the shift of the 500 worst extracted endpoints' setup slack from that stage to sign-off in build
# rel_5 (scripts/stage_margins.py): placement and the tree take the 95th percentile, global route the largest
# shift, each rounded up to 0.05 ns. Placement 0.395, tree 0.652, global route 0.104 ns.
set part(setup_band_place) 0.40

# clock tree
set part(cts_cluster_size) 8
set part(cts_cluster_diameter) 60
set part(cts_buffer_distance) 100
set part(bank_clock_advance) 0.15
set part(max_slew) 0.50
set part(slew_margin) 20
set part(cap_margin) 20
set part(setup_band_cts) 0.70
set part(hold_margin) 0.06

# routing
set part(setup_band_global_route) 0.15
set part(antenna_diode) sg13g2_antennanp
set part(antenna_margin) 10
# on the detailed routes: the strict deck read 205.1 where the router's check read 183.6 (build rel_13)
set part(route_antenna_margin) 20
set part(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set part(route_iterations) 64

# extraction
set part(rc_slow) 1.12
set part(rc_fast) 0.88
