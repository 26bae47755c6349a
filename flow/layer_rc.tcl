# ==============================================================================
#  layer_rc.tcl                    layer RC table, written by checks/rc_correlation.tcl
# ==============================================================================

# Extraction of build/cmt/final/cmt.def, 50417 nets, in kohm and fF per um. The
# capacitance gives each layer's extracted total, and the resistance its
# RC delay with that capacitance.
set_layer_rc -layer M2  -resistance 2.78846e-02 -capacitance 1.55614e-01
set_layer_rc -layer M3  -resistance 2.93903e-02 -capacitance 1.44865e-01
set_layer_rc -layer M4  -resistance 1.70072e-02 -capacitance 1.67508e-01
set_layer_rc -layer M5  -resistance 1.73786e-02 -capacitance 1.49698e-01
set_layer_rc -layer M6  -resistance 1.13277e-02 -capacitance 1.69319e-01
set_layer_rc -layer M7  -resistance 1.18295e-02 -capacitance 1.60270e-01

set_layer_rc -via V1  -resistance 5.63166e-04
set_layer_rc -via V2  -resistance 5.34825e-04
set_layer_rc -via V3  -resistance 5.63166e-04
set_layer_rc -via V4  -resistance 4.32876e-04
set_layer_rc -via V5  -resistance 4.55842e-04
set_layer_rc -via V6  -resistance 3.80144e-04

set_wire_rc -signal -resistance 1.64757e-02 -capacitance 1.57550e-01
set_wire_rc -clock  -resistance 1.41948e-02 -capacitance 1.28433e-01
