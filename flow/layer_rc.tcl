# The kit's values, then the metals and vias fitted by least squares to the slow-corner extraction
# of run r11's routed trial over its signal nets (the placement estimate weighted by 1/sqrt(C))
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal2 -resistance 4.86E-04 -capacitance 1.855E-04
set_layer_rc -layer Metal3 -resistance 4.34E-04 -capacitance 2.184E-04
set_layer_rc -layer Metal4 -resistance 6.15E-04 -capacitance 2.251E-04
set_layer_rc -layer Metal5 -resistance 4.59E-04 -capacitance 2.270E-04
set_layer_rc -via Via1 -resistance 2.0E-02
set_layer_rc -via Via2 -resistance 2.0E-02
set_layer_rc -via Via3 -resistance 2.0E-02
set_layer_rc -via Via4 -resistance 2.0E-02
set_wire_rc -signal -resistance 1.34E-03 -capacitance 2.37E-04
set_wire_rc -clock -resistance 1.61E-03 -capacitance 2.05E-04
