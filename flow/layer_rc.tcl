# ==============================================================================
#  layer_rc.tcl                    layer RC table, written by checks/rc_correlation.tcl
# ==============================================================================

# Extraction of build/cmt/final/cmt.def, 49963 nets, in kohm and fF per um. The
# capacitance gives each layer's extracted total, and the resistance its
# RC delay with that capacitance.
set_layer_rc -layer M2  -resistance 2.78963e-02 -capacitance 1.57168e-01
set_layer_rc -layer M3  -resistance 2.89871e-02 -capacitance 1.46918e-01
set_layer_rc -layer M4  -resistance 1.72519e-02 -capacitance 1.71554e-01
set_layer_rc -layer M5  -resistance 1.73917e-02 -capacitance 1.53057e-01
set_layer_rc -layer M6  -resistance 1.14472e-02 -capacitance 1.74428e-01
set_layer_rc -layer M7  -resistance 1.17654e-02 -capacitance 1.68758e-01

set_layer_rc -via V1  -resistance 5.63166e-04
set_layer_rc -via V2  -resistance 5.34825e-04
set_layer_rc -via V3  -resistance 5.63166e-04
set_layer_rc -via V4  -resistance 4.32876e-04
set_layer_rc -via V5  -resistance 4.55842e-04
set_layer_rc -via V6  -resistance 3.80144e-04

set_wire_rc -signal -resistance 1.66397e-02 -capacitance 1.61219e-01
set_wire_rc -clock  -resistance 1.40111e-02 -capacitance 1.29414e-01
