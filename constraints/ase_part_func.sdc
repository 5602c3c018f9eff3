# core clock
set core_period 8.333
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# functional operation holds both test controls low, so every scan multiplexer selects functional data
set_case_analysis 0 [get_ports scan_en]
# test_mode low keeps the top's reset synchronizer in the reset path
set_case_analysis 0 [get_ports test_mode]

source constraints/ase_part_ports.sdc
