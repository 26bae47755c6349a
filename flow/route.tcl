# ==============================================================================
#  route.tcl                       global route, repair, fill and detailed route
# ==============================================================================

source $::env(FLOW_DIR)/backend.tcl
set ::clock_tree_built 1
read_constraints

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $result/congestion.rpt

# The port budgets' reference pin is chosen with the global routes' wires,
# as sign-off chooses it with the extracted ones (flow/cts.tcl)
estimate_parasitics -global_routing
read_constraints
stage_report global_route

# ------------------------------------------------------------------------------
#  Repair on global routes
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin [setup_margin global_route]
repair_timing -hold -hold_margin [hold_margin global_route] -setup_margin [setup_margin global_route]
detailed_placement
global_route -end_incremental -congestion_report_file $result/congestion_repaired.rpt

global_connect
check_placement

estimate_parasitics -global_routing
stage_report repaired
stage_paths global_route
hold_census global_route
write_db $result/global_route.odb

# A global route that misses timing by more than the gate is mended here,
# not handed to the detailed router
lassign [corner_slack SS max] setup
lassign [corner_slack FF min] hold_fast
lassign [corner_slack SS min] hold_slow
if {$setup < $route_gate(setup) || min($hold_fast, $hold_slow) < $route_gate(hold)} {
  error "global route misses timing: setup $setup ps, hold [expr {min($hold_fast, $hold_slow)}] ps"
}

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
set diodes {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      lappend diodes [$master getName]
    }
  }
}
if {$antenna_layers > 0 && [llength $diodes] > 0} {
  repair_antennas [lindex $diodes 0] -ratio_margin 20
} else {
  puts "Antennas: $antenna_layers layers with rules, [llength $diodes] diode cells, no repair"
}

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

# Decap cells too, so the rows are filled ahead of detailed routing
filler_placement [fill_masters]
global_connect
check_placement

# ------------------------------------------------------------------------------
#  Detailed route
# ------------------------------------------------------------------------------

# Signal wires end at M7, below the supply straps on M8 and M9. M1 serves
# pin access only.
set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result/route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------

write_db $result/cmt.odb
puts "Route: [expr {[clock seconds] - $stage_start}] s"
