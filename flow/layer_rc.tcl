# ==============================================================================
#  layer_rc.tcl                    layer RC table, written by checks/rc_correlation.tcl
# ==============================================================================

# Extraction of build/cmt/final/cmt.def, 51496 nets, in kohm and fF per um. The
# capacitance gives each layer's extracted total, and the resistance its
# RC delay with that capacitance.
set_layer_rc -layer M2  -resistance 2.80423e-02 -capacitance 1.55761e-01
set_layer_rc -layer M3  -resistance 2.98218e-02 -capacitance 1.47426e-01
set_layer_rc -layer M4  -resistance 1.70470e-02 -capacitance 1.70412e-01
set_layer_rc -layer M5  -resistance 1.74932e-02 -capacitance 1.55841e-01
set_layer_rc -layer M6  -resistance 1.11996e-02 -capacitance 1.72673e-01
set_layer_rc -layer M7  -resistance 1.20846e-02 -capacitance 1.67708e-01

set_layer_rc -via V1  -resistance 5.63166e-04
set_layer_rc -via V2  -resistance 5.34825e-04
set_layer_rc -via V3  -resistance 5.63166e-04
set_layer_rc -via V4  -resistance 4.32876e-04
set_layer_rc -via V5  -resistance 4.55842e-04
set_layer_rc -via V6  -resistance 3.80144e-04

set_wire_rc -signal -resistance 1.67564e-02 -capacitance 1.60934e-01
set_wire_rc -clock  -resistance 1.40711e-02 -capacitance 1.28832e-01
