create_clock -name core_clk -period 8.333 [get_ports clk]
source constraints/ase_dummy_ports.sdc
