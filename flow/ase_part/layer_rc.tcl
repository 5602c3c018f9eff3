# Wire capacitance in pF/um for global-route estimates, fitted to the kit's extraction of the routed partition at
# the slow corner (1.12 times nominal) over every net with more than 100 um of route. The platform's table is a fit
# over other designs and reads Metal5 at 40% of extracted here, where signal wires on Metal5 run beside the 2 um
# straps of the grid. Resistance stays the platform's.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.215E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.807E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.163E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.247E-04
