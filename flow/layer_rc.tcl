# ==============================================================================
#  layer_rc.tcl                    layer RC table, written by checks/rc_correlation.tcl
# ==============================================================================

# Extraction of build/cmt/final/cmt.def, 47797 nets, in kohm and fF per um. The
# capacitance gives each layer's extracted total, and the resistance its
# RC delay with that capacitance. The vias are the mean extracted
# resistance per via, with the platform's resistance on every cut.
set_layer_rc -layer M2  -resistance 2.74902e-02 -capacitance 1.57286e-01
set_layer_rc -layer M3  -resistance 2.88972e-02 -capacitance 1.49133e-01
set_layer_rc -layer M4  -resistance 1.70166e-02 -capacitance 1.70875e-01
set_layer_rc -layer M5  -resistance 1.74402e-02 -capacitance 1.52652e-01
set_layer_rc -layer M6  -resistance 1.13458e-02 -capacitance 1.73168e-01
set_layer_rc -layer M7  -resistance 1.18124e-02 -capacitance 1.65147e-01

set_layer_rc -via V1  -resistance 1.72000e-02
set_layer_rc -via V2  -resistance 1.72000e-02
set_layer_rc -via V3  -resistance 1.72000e-02
set_layer_rc -via V4  -resistance 1.18000e-02
set_layer_rc -via V5  -resistance 1.18000e-02
set_layer_rc -via V6  -resistance 8.20000e-03

set_wire_rc -signal -resistance 1.67930e-02 -capacitance 1.60912e-01
set_wire_rc -clock  -resistance 1.37213e-02 -capacitance 1.30682e-01
