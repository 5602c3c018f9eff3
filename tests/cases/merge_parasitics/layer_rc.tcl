# a case: the table reads Metal3 at 2e-4 pF/um
set_layer_rc -layer Metal3 -resistance 4.4E-04 -capacitance 2.0E-04
set_layer_rc -via Via2 -resistance 2.0E-02
