# clocks
create_clock -name core_clk -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift holds both test inputs high. Every register takes its scan input, and the reset pins bypass the
# synchronizers, so the tester drives the resets as ordinary inputs.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# core domain ports, chains 0 to 3
set core_inputs [get_ports {smp_valid smp_first smp_data[*] srf_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {smp_ready srf_valid srf_last srf_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# register port domain ports, chain 4
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[4]}]
set_input_delay {*}$reg_outside -max 16.0 $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[4]}]
set_output_delay {*}$reg_outside -max 16.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# In shift the reset pins reach every register of their domain through the test bypass, and rst_n also reaches
# the reg_clk registers that watch the core reset: their reset pins, and the data pin of the register port's
# synchronizer of the core reset (u_reg_port.u_core_sync). The tester drives the resets as ordinary inputs, so
# each is given an input delay of 0 ns at its own domain's clock, which makes every path from it a clocked one;
# without it that data pin has no clocked arrival and is an unconstrained endpoint. Each is bounded by the shift
# period less the 16 ns test budget, a bound that takes precedence over the crossing bound below because it names
# the pin, and hold has no meaning for an asynchronous assertion.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 24.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 24.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# No chain mixes the domains. The bound of the functional crossings is kept, because a crossing path that a
# scan multiplexer does not cut would otherwise go untimed.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
