source constraints/ase_top_func.sdc

# The flow leaves scan_en free, so that placement and repair see the shift paths beside the functional ones.
# Sign-off holds it at 0 or 1 in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]

# Paths from scan_en itself exist in neither sign-off mode, since it is a constant in both. Timed at the core
# period, its tree of several thousand loads would run against the early clock of every clock gate and against
# the other clock's registers. It gets the shift mode's budget for a scan port (16 of 40 ns) and no hold check
# instead. The shift paths start at registers and stay timed.
set_max_delay 16.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
