# ==============================================================================
#  layout.tcl                      functional ECO on the routed block
# ==============================================================================

source $::env(FLOW_DIR)/backend.tcl
set ::clock_tree_built 1
set db [ord::get_db]

# ------------------------------------------------------------------------------
#  Start state
# ------------------------------------------------------------------------------

# Every cell of the routed block keeps its place. Fill is the exception: the
# fill and decap cells under a new cell make room for it.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set start_cells [dict size $start_status]

global_route -start_incremental

# ------------------------------------------------------------------------------
#  Netlist edits
# ------------------------------------------------------------------------------

set touched_nets {}
set new_cells {}
set removed_cells 0

proc touch {net} {
  if {$net ne "NULL" && $net ne ""} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    error "ECO: no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "ECO: no instance $name"
  }
  return $inst
}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    error "ECO: no master $master_name"
  }
  odb::dbInst_create $::block $master $name
  lappend ::new_cells $name
}

proc eco_connect {inst_name pin net_name} {
  set net [find_net $net_name]
  [[find_inst $inst_name] findITerm $pin] connect $net
  touch $net
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

proc eco_remove {inst_name} {
  incr ::removed_cells
  set inst [find_inst $inst_name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}

source $::env(PATCH_FILE)

# Nets left with neither pins nor ports lose their wires with them
set removed_nets 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    incr removed_nets
  }
}
global_connect
puts "ECO: [llength $new_cells] cells added, $removed_cells cells and $removed_nets nets removed"

# ------------------------------------------------------------------------------
#  Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean of the cells that share its nets, new
# cells taken at their last estimate, a few rounds over
proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set estimate {}
foreach name $new_cells {
  dict set estimate $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 12} {incr round} {
  foreach name $new_cells {
    set inst [$block findInst $name]
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        set other_name [$other_inst getName]
        if {$other_name eq $name} {
          continue
        }
        if {[dict exists $estimate $other_name]} {
          lassign [dict get $estimate $other_name] x y
        } else {
          lassign [pin_centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
          set box [$pin getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set estimate $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}

# Fill and decap cells within reach of a new cell make room, found through
# a grid of the estimates
set reach_x [expr {round(1.5 * $dbu)}]
set reach_y [expr {round(0.6 * $dbu)}]
set grid {}
foreach name $new_cells {
  lassign [dict get $estimate $name] x y
  dict lappend grid "[expr {$x / $reach_x}],[expr {$y / $reach_y}]" [list $x $y]
}
set freed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [pin_centre $inst] x y
  set column [expr {$x / $reach_x}]
  set row [expr {$y / $reach_y}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}],[expr {$row + $dy}]"
      if {![dict exists $grid $key]} {
        continue
      }
      foreach point [dict get $grid $key] {
        lassign $point new_x new_y
        if {abs($x - $new_x) <= $reach_x && abs($y - $new_y) <= $reach_y} {
          set near 1
        }
      }
    }
  }
  if {$near} {
    odb::dbInst_destroy $inst
    incr freed
  }
}
puts "ECO: $freed fill and decap cells removed under the new cells"

foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [dict get $estimate $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Only the new cells move in legalization
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_status $name]} {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement

set moved 0
set distance 0.0
foreach name $new_cells {
  set inst [$block findInst $name]
  lassign [dict get $estimate $name] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {$distance + (abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
}
puts [format "ECO: new cells placed %.2f um from their estimates on average" \
  [expr {[llength $new_cells] ? $distance / [llength $new_cells] : 0}]]

# ------------------------------------------------------------------------------
#  Routing of the touched nets
# ------------------------------------------------------------------------------

foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched_nets] nets to route"
global_route -end_incremental

set_thread_count $::env(ROUTE_THREADS)
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $result/route_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# Gaps left after routing take fill without metal
filler_placement [fill_masters 1]
global_connect
check_placement

foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_violations [check_antennas -report_file $result/antenna.rpt]
drt::check_drc -output_file $result/drc.rpt
set file [open $result/drc.rpt]
set drc_violations [regexp -all -line {^violation type} [read $file]]
close $file

set file [open $result/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched_nets]] \n]
close $file
set file [open $result/summary.txt a]
puts $file "eco-layout     [llength $new_cells] cells added, $freed fill cells removed, [dict size $touched_nets] nets routed"
puts $file "eco-layout     router DRC $drc_violations, antenna $antenna_violations"
close $file

# ------------------------------------------------------------------------------
#  Views and extracted timing
# ------------------------------------------------------------------------------

write_db $result/cmt.odb
write_def $result/cmt.def
write_verilog -remove_cells [fill_masters] $result/cmt.v

read_constraints
extract_parasitics -ext_model_file $extraction_rules
write_spef $result/cmt.spef
read_spef $result/cmt.spef

stage_report eco-layout
stage_paths eco_layout
