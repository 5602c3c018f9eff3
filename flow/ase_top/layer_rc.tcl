# Wire resistance and capacitance a layer for the top's global-route estimates, in kohm/um and pF/um. The values
# are the non-negative least-squares fit that scripts/rc_correlation.py prints: each net's extracted wire
# capacitance (slow corner, 1.12 times nominal) and resistance against its routed length a layer, and its via
# count for resistance, over the 10,568 nets above 100 um of build rel_5's routed top (release 1.0), extracted by
# sign-off. The table before it, fitted the same way on the routed top of 25 December before its ECO, read Metal5
# +8.5% on rel_5 and +7.9% on rel_4 (Metal5 2.1694E-04, Metal2 to Metal4 1.6549E-04, 1.7825E-04, 2.0671E-04).
set_layer_rc -layer Metal2 -resistance 4.35618E-04 -capacitance 1.6720E-04
set_layer_rc -layer Metal3 -resistance 4.40304E-04 -capacitance 1.8041E-04
set_layer_rc -layer Metal4 -resistance 4.38271E-04 -capacitance 2.0975E-04
set_layer_rc -layer Metal5 -resistance 4.39701E-04 -capacitance 2.0690E-04
set_layer_rc -via Via1 -resistance 2.00731E-02
set_layer_rc -via Via2 -resistance 2.01126E-02
set_layer_rc -via Via3 -resistance 2.01176E-02
set_layer_rc -via Via4 -resistance 2.00664E-02
