# ==============================================================================
#  picture.tcl                     layout picture of the block
# ==============================================================================

source $::env(TECH_DIR)/tech.tcl
read_lef $kit(TECH_LEF)
foreach lef [concat $kit(CELL_LEFS) $kit(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# The placed picture shows cells, macros and pins only, the routed one the
# wires above M1 as well. Below about 900 pixels across the cells are no
# longer drawn.
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
if {[info exists ::env(HIDDEN_LAYERS)]} {
  set hidden $::env(HIDDEN_LAYERS)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Rows/asap7sc7p5t false}
save_image -width 900 {*}$options $::env(IMAGE_FILE)
