# core clock at the tester's shift rate
set core_period 40.0
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# shift holds scan_en high, so every register takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test_mode is high throughout a test, so the reset pin reaches the registers without the synchronizer
set_case_analysis 1 [get_ports test_mode]

source constraints/ase_part_ports.sdc
