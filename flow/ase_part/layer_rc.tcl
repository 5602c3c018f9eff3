# Wire resistance and capacitance a layer for global-route estimates, in kohm/um and pF/um. The values are the
# non-negative least-squares fit that scripts/rc_correlation.py prints: each net's extracted wire capacitance
# (slow corner, 1.12 times nominal) and resistance against its routed length a layer, and its via count for
# resistance, over the 1,655 nets above 100 um of the routed partition of the clean build of 25 December 2026.
# The earlier table had the platform's resistance, 1.4 to 5.8 times the extraction's.
set_layer_rc -layer Metal2 -resistance 4.37789E-04 -capacitance 1.6048E-04
set_layer_rc -layer Metal3 -resistance 4.40120E-04 -capacitance 1.8135E-04
set_layer_rc -layer Metal4 -resistance 4.35958E-04 -capacitance 1.4069E-04
set_layer_rc -layer Metal5 -resistance 4.40031E-04 -capacitance 2.2302E-04
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.00E-02
}
