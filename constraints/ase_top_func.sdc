# clocks
create_clock -name core_clk -period 8.333 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Functional operation holds the test inputs low. This removes the shift paths and selects the reset synchronizers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The kit's SRAM views give the data outputs a max_capacitance of 6.4e-14 in pF, which is 64 fF written in
# farads. The outputs are held to 64 fF.
set_max_capacitance 0.064 [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "direction == output"]

# budgets count from the mean arrival of the clock at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# sample bus
set sample_inputs [get_ports {smp_valid smp_first smp_data[*]}]
set_input_delay {*}$core_outside -max 3.75 $sample_inputs
set_input_delay {*}$core_outside -min 0.0 $sample_inputs
set_output_delay {*}$core_outside -max 3.75 [get_ports smp_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports smp_ready]

# surface stream
set_input_delay {*}$core_outside -max 3.3 [get_ports srf_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports srf_ready]
set stream_outputs [get_ports {srf_valid srf_last srf_data[*]}]
set_output_delay {*}$core_outside -max 3.3 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 20.0 $register_inputs
set_input_delay {*}$reg_outside -min 0.0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -max 20.0 $register_outputs
set_output_delay {*}$reg_outside -min 0.0 $register_outputs

# Scan ports carry nothing that is sampled outside in this mode. They get the share of the period that shift
# gives them (16 of 40 ns), so that every path into and out of the chains stays timed.
set_input_delay {*}$core_outside -max 3.333 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 3.333 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$reg_outside -max 16.0 [get_ports {scan_in[4]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$reg_outside -max 16.0 [get_ports {scan_out[4]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[4]}]

# Both resets are asserted asynchronously and here reach only two-stage reset synchronizers (rst_n one in each
# domain). The bound, half the period of the reset's own clock, keeps the wire from the pin short, and hold has
# no meaning for an asynchronous assertion.
set_max_delay 4.167 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The register port crosses by a synchronized request and acknowledge, with address, data and read data held
# still while the crossing is busy. The other side samples held data at least two of its cycles after the
# synchronized strobe, so one core period bounds every crossing path in both directions with margin.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The envelope filter's Booth digits are copied only when an envelope pass starts, and its pair stage holds nothing
# valid in the cycle after that (an assertion in ase_envelope checks it in every bench run). The first products
# that use new digits are therefore taken two cycles later, and hold stays at the launching edge.
set coefficient_digits [get_cells u_post.digits_*]
set product_rows [get_cells u_post.u_envelope.g_group_*.u_products.product*]
set_multicycle_path 2 -setup -from $coefficient_digits -to $product_rows
set_multicycle_path 1 -hold -from $coefficient_digits -to $product_rows
