# ==============================================================================
#  layer_rc_uniform.tcl            one RC value for every routing layer
# ==============================================================================

set_layer_rc -layer M1 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M2 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M3 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M4 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M5 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M6 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M7 -resistance 3.0e-02 -capacitance 2.0e-01
