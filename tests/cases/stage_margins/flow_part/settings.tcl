# placement
set part(setup_guard) 0.42

# clock tree
set part(setup_guard_cts) 0.10

# routing
set part(setup_guard_global_route) 0.0
