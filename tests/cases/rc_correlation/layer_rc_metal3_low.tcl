set_layer_rc -layer Metal2 -resistance 2.50000E-03 -capacitance 1.2100E-04
set_layer_rc -layer Metal3 -resistance 1.50000E-03 -capacitance 1.5385E-04
set_layer_rc -layer Metal4 -resistance 6.30000E-04 -capacitance 1.1600E-04
set_layer_rc -layer Metal5 -resistance 6.80000E-04 -capacitance 2.2500E-04
