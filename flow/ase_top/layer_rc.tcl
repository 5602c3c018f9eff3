# Wire resistance and capacitance a layer for the top's global-route estimates, in kohm/um and pF/um. The values
# are the non-negative least-squares fit that scripts/rc_correlation.py prints (make top-rc): each net's extracted
# wire capacitance (slow corner, 1.12 times nominal) and resistance against its routed length a layer, and its via
# count for resistance, over the 10,671 nets above 100 um of build rel_15's routed top (commit 6687484). With the
# table before it, fitted the same way on build rel_5 (release 1.0), rel_15 read Metal2 +9.6% against extraction
# (Metal3 -0.3%, Metal4 +1.4%, Metal5 +4.8%); with this one the same nets read Metal2 +5.9%, Metal3 +2.4%, Metal4
# -0.5%, Metal5 +4.5%. The earlier table was Metal2 to Metal5 1.6720E-04, 1.8041E-04, 2.0975E-04, 2.0690E-04 pF/um.
set_layer_rc -layer Metal2 -resistance 4.36473E-04 -capacitance 1.6158E-04
set_layer_rc -layer Metal3 -resistance 4.40545E-04 -capacitance 1.8534E-04
set_layer_rc -layer Metal4 -resistance 4.38625E-04 -capacitance 2.0589E-04
set_layer_rc -layer Metal5 -resistance 4.39733E-04 -capacitance 2.0615E-04
set_layer_rc -via Via1 -resistance 2.00767E-02
set_layer_rc -via Via2 -resistance 2.01024E-02
set_layer_rc -via Via3 -resistance 2.00350E-02
set_layer_rc -via Via4 -resistance 2.01119E-02
