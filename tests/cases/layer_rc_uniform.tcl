# ==============================================================================
#  layer_rc_uniform.tcl            one value for every routing layer and via
# ==============================================================================

set_layer_rc -layer M1 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M2 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M3 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M4 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M5 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M6 -resistance 3.0e-02 -capacitance 2.0e-01
set_layer_rc -layer M7 -resistance 3.0e-02 -capacitance 2.0e-01

set_layer_rc -via V1 -resistance 1.72e-02
set_layer_rc -via V2 -resistance 1.72e-02
set_layer_rc -via V3 -resistance 1.72e-02
set_layer_rc -via V4 -resistance 1.72e-02
set_layer_rc -via V5 -resistance 1.72e-02
set_layer_rc -via V6 -resistance 1.72e-02
