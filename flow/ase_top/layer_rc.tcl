# Wire resistance and capacitance a layer for the top's global-route estimates, in kohm/um and pF/um. The values
# are the non-negative least-squares fit that scripts/rc_correlation.py prints: each net's extracted wire
# capacitance (slow corner, 1.12 times nominal) and resistance against its routed length a layer, and its via
# count for resistance, over the 10,599 nets above 100 um of the routed top of the clean build of 25 December 2026,
# before its ECO. The earlier table scaled Metal4 up by one run's ratio to guide lengths, and read it 42.7% high.
set_layer_rc -layer Metal2 -resistance 4.36590E-04 -capacitance 1.6549E-04
set_layer_rc -layer Metal3 -resistance 4.40221E-04 -capacitance 1.7825E-04
set_layer_rc -layer Metal4 -resistance 4.38632E-04 -capacitance 2.0671E-04
set_layer_rc -layer Metal5 -resistance 4.39390E-04 -capacitance 2.1694E-04
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.00E-02
}
