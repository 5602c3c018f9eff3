# Wire capacitance in pF/um for the top's global-route estimates. The first fit was a least-squares fit of the
# extracted slow-corner capacitance (1.12 times nominal) of 20,329 nets over 100 um of run top_route_first to
# their guide lengths a layer. Against run top_route_repaired it read Metal2 -8.0%, Metal3 -1.9%, Metal4 -36.3%
# and Metal5 +1.4% of extracted (nets over 100 um), so each layer is scaled by its ratio there. Metal4 carries few
# long nets at the top (1,003), most of them beside the banks' Metal4 pins and supplies. Resistance stays the
# partition's.
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.085E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.487E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 3.003E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.899E-04
