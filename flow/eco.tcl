# ==============================================================================
#  eco.tcl                         last repairs on the routed block
# ==============================================================================

source $::env(FLOW_DIR)/backend.tcl
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_constraints
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
#  What is left to repair
# ------------------------------------------------------------------------------

proc violations {} {
  lassign [corner_slack SS max] setup
  lassign [corner_slack FF min] hold_fast
  lassign [corner_slack SS min] hold_slow
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                        + [sta::max_fanout_violation_count]}]
  return [list $setup [expr {min($hold_fast, $hold_slow)}] $electrical]
}

lassign [violations] setup hold electrical
puts "ECO: setup $setup ps, hold $hold ps, $electrical electrical violations before"
stage_report before

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  puts "ECO: timing and electrical rules need no repair"
} else {

  # ----------------------------------------------------------------------------
  #  Repair on extracted wires
  # ----------------------------------------------------------------------------

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin [setup_margin eco]
  repair_timing -hold -hold_margin [hold_margin eco] -setup_margin [setup_margin eco]
  detailed_placement
  global_route -end_incremental

  # Decap cells come back as well, and the detailed route below moves wires
  # off their M1 shapes
  filler_placement [fill_masters]
  global_connect
  check_placement

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $result/route_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)

  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  check_antennas -report_file $result/antenna.rpt
}

# ------------------------------------------------------------------------------
#  Router markers
# ------------------------------------------------------------------------------

proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

# The router's checker runs again on the finished block. Nets at a marker lose
# their wires and are routed again, the rest staying as they are.
drt::check_drc -output_file $result/marker_drc.rpt
set markers [marker_nets $result/marker_drc.rpt]

# ECO_REROUTE names more signal nets to route again, for a hand repair
if {[info exists ::env(ECO_REROUTE)]} {
  foreach name $::env(ECO_REROUTE) {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || $net eq ""} {
      error "ECO_REROUTE names $name, which is not a net of the block"
    }
    lappend markers $net
  }
}
for {set round 1} {[llength $markers] > 0 && $round <= 3} {incr round} {
  puts "ECO: round $round reroutes [llength $markers] nets at router markers"
  global_route -start_incremental
  foreach net $markers {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $result/route_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)

  drt::check_drc -output_file $result/marker_drc.rpt
  set markers [marker_nets $result/marker_drc.rpt]
}
set file [open $result/marker_drc.rpt]
set left [regexp -all -line {^violation type} [read $file]]
close $file
set file [open $result/summary.txt a]
puts $file "eco            router DRC $left after marker repair"
close $file

# ------------------------------------------------------------------------------
#  Views and extracted timing
# ------------------------------------------------------------------------------

write_db $result/cmt.odb
write_def $result/cmt.def
write_verilog -remove_cells [fill_masters] $result/cmt.v

set_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $result/cmt.spef
read_spef $result/cmt.spef

stage_report eco
stage_paths eco
