# placement
set part(setup_band_place) 0.40

# clock tree
set part(setup_band_cts) 0.70

# routing
set part(setup_band_global_route) 0.0
