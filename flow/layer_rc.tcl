# ==============================================================================
#  layer_rc.tcl                    layer RC table, written by checks/rc_correlation.tcl
# ==============================================================================

# Extraction of build/cmt/final/cmt.def, 48840 nets, in kohm and fF per um. The
# capacitance gives each layer's extracted total, and the resistance its
# RC delay with that capacitance.
set_layer_rc -layer M2  -resistance 2.77623e-02 -capacitance 1.56134e-01
set_layer_rc -layer M3  -resistance 2.90685e-02 -capacitance 1.41312e-01
set_layer_rc -layer M4  -resistance 1.69934e-02 -capacitance 1.63532e-01
set_layer_rc -layer M5  -resistance 1.76316e-02 -capacitance 1.52512e-01
set_layer_rc -layer M6  -resistance 1.12199e-02 -capacitance 1.68293e-01
set_layer_rc -layer M7  -resistance 1.20079e-02 -capacitance 1.63655e-01

set_layer_rc -via V1  -resistance 5.63166e-04
set_layer_rc -via V2  -resistance 5.34825e-04
set_layer_rc -via V3  -resistance 5.63166e-04
set_layer_rc -via V4  -resistance 4.32876e-04
set_layer_rc -via V5  -resistance 4.55842e-04
set_layer_rc -via V6  -resistance 3.80144e-04

set_wire_rc -signal -resistance 1.66696e-02 -capacitance 1.56499e-01
set_wire_rc -clock  -resistance 1.40444e-02 -capacitance 1.30631e-01
