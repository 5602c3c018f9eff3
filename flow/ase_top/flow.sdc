source constraints/ase_top_func.sdc

# The flow leaves scan_en free, so that placement and repair see the shift paths beside the functional ones.
# Sign-off holds it at 0 or 1 in each mode.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$reg_outside -max 0.0 -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]

