# electrical environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_max_fanout 8 [current_design]

# The banks' Liberty limits A_DOUT to 6.4e-14 pF, a unit slip for the 0.064 pF that its delay tables reach.
# The tables' range is set here, so that the pins are held to a limit that a register input can meet.
set banks [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
set_max_capacitance 0.064 [get_pins -of_objects $banks -filter "direction == output"]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every budget is a share of core_period, so the shift mode keeps the split of the functional one. The shares
# are derived from the top's boundary registers in the flow manual.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set boundary_budget [expr {0.30 * $core_period}]
set reset_budget [expr {0.40 * $core_period}]
set test_budget [expr {0.20 * $core_period}]
set scan_budget [expr {0.50 * $core_period}]

# capture, pixel issue and delay chain inputs
set boundary_inputs [get_ports {cap_valid cap_first cap_data[*] pix_valid pix_tx_delay[*] dly_shift dly_swap dly_load dly_in[*] dly_shadow_in[*]}]
set_input_delay {*}$outside -max $boundary_budget $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs

# partial sum and delay chain outputs
set boundary_outputs [get_ports {psum_valid psum_data[*] dly_out[*] dly_shadow_out[*]}]
set_output_delay {*}$outside -max $boundary_budget $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs

# reset from the top's synchronizer, released by recovery and removal
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# test controls and scan chains
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
