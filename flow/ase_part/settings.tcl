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
set part(metal5_pitch) 20.16
set part(metal5_width) 2.0
set part(topmetal1_pitch) 75.6
set part(topmetal1_width) 2.2

# placement
set part(place_density) 0.60
set part(setup_guard) 0.42
