# ==============================================================================
#  repair.tcl                      timing repair of the functional ECO
# ==============================================================================

source $::env(FLOW_DIR)/backend.tcl
set ::clock_tree_built 1
read_constraints
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
#  Cells that may change
# ------------------------------------------------------------------------------

# Only the cells that the ECO added may be sized or moved, and buffers go in
# on any net. Every cell of the release stays as it is and where it is.
proc eco_cell {inst} {
  return [string match $::env(ECO_PREFIX)* [$inst getName]]
}

set before {}
set untouched {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![eco_cell $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}

proc violations {} {
  lassign [corner_slack SS max] setup
  lassign [corner_slack FF min] hold_fast
  lassign [corner_slack SS min] hold_slow
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                        + [sta::max_fanout_violation_count]}]
  return [list $setup [expr {min($hold_fast, $hold_slow)}] $electrical]
}

lassign [violations] setup hold electrical
puts "ECO repair: setup $setup ps, hold $hold ps, $electrical electrical violations before"
stage_report eco-before

if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= [hold_margin eco] && $electrical == 0} {
  puts "ECO repair: timing and electrical rules need no repair"
} else {

  # ----------------------------------------------------------------------------
  #  Repair on extracted wires
  # ----------------------------------------------------------------------------

  # Hold is repaired only where it misses the stage's margin, since the
  # router's hold repair pads every narrow endpoint of the block otherwise
  global_route -start_incremental
  repair_design
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
  }
  if {$hold < [hold_margin eco]} {
    repair_timing -hold -hold_margin [hold_margin eco] -setup_margin [setup_margin eco]
  }

  # Fill under the changed cells makes room, the rest stays locked
  set changed {}
  set changed_names {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] || [eco_cell $inst]} {
      lappend changed $inst
      dict set changed_names [$inst getName] 1
    }
  }
  set reach [expr {round(1.0 * $dbu)}]
  set grid {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend grid "[expr {$x / $reach}],[expr {$y / $reach}]" [list $x $y]
  }
  set freed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set near 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key "[expr {$x / $reach + $dx}],[expr {$y / $reach + $dy}]"
        if {[dict exists $grid $key]} {
          foreach point [dict get $grid $key] {
            lassign $point cell_x cell_y
            if {abs($x - $cell_x) <= 2 * $reach && abs($y - $cell_y) <= $reach} {
              set near 1
            }
          }
        }
      }
    }
    if {$near} {
      odb::dbInst_destroy $inst
      incr freed
    }
  }

  set status {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed_names [$inst getName]]} {
      dict set status [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
  }
  check_placement

  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO repair: [llength $changed] cells changed or added, $freed fill cells removed, [dict size $nets] nets to route"
  global_route -end_incremental

  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $result/route_drc.rpt -verbose 1
  set_thread_count $::env(THREADS)

  filler_placement [fill_masters 1]
  global_connect
  check_placement
}

foreach inst $untouched {
  $inst setDoNotTouch 0
}

foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_violations [check_antennas -report_file $result/antenna.rpt]

# ------------------------------------------------------------------------------
#  Router markers
# ------------------------------------------------------------------------------

# The router's checker runs on the whole block. Nets at a marker lose their
# wires and are routed again, up to three rounds.
proc marker_nets {report} {
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$::block findNet $name]
        if {$net ne "NULL" && $net ne "" && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

drt::check_drc -output_file $result/drc.rpt
set markers [marker_nets $result/drc.rpt]
set rerouted 0
for {set round 1} {[llength $markers] > 0 && $round <= 3} {incr round} {
  puts "ECO repair: round $round reroutes [llength $markers] nets at router markers"
  incr rerouted [llength $markers]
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
  drt::check_drc -output_file $result/drc.rpt
  set markers [marker_nets $result/drc.rpt]
}
set file [open $result/drc.rpt]
set drc_violations [regexp -all -line {^violation type} [read $file]]
close $file
set file [open $result/summary.txt a]
puts $file "eco-repair     router DRC $drc_violations after $rerouted nets rerouted at markers, antenna $antenna_violations"
close $file

# ------------------------------------------------------------------------------
#  Views and extracted timing
# ------------------------------------------------------------------------------

write_db $result/cmt.odb
write_def $result/cmt.def
write_verilog -remove_cells [fill_masters] $result/cmt.v

extract_parasitics -ext_model_file $extraction_rules
write_spef $result/cmt.spef
read_spef $result/cmt.spef

stage_report eco-repair
stage_paths eco_repair
