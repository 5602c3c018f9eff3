# Wire capacitance in pF/um for the top's global-route estimates, a least-squares fit of the extracted slow-corner
# capacitance (1.12 times nominal) of 20,329 nets over 100 um of run top_route_first to their guide lengths a
# layer. The partition's fit read Metal4 at 65% of extracted here. Resistance stays the partition's.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 0.998E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.458E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.913E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.926E-04
