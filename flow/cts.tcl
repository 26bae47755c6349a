# ==============================================================================
#  cts.tcl                         clock trees and repair at both corners
# ==============================================================================

source $::env(FLOW_DIR)/backend.tcl
read_constraints

# ------------------------------------------------------------------------------
#  SRAM clock pins off the tree
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their pins are taken off now and hung on the
# register tree once it stands.
set clock_roots {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    dict set clock_roots [get_full_name $clock] [[$block findBTerm [get_full_name $port]] getNet]
  }
}

set sram_pins {}
dict for {clock net} $clock_roots {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend sram_pins [list $clock $iterm]
      $iterm disconnect
    }
  }
}
puts "CTS: [llength $sram_pins] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement

# Buffers alone, so that every leaf net keeps the clock's polarity for the
# SRAMs. The bounds on skew and slew come with the tool's own options.
clock_tree_synthesis -buf_list $kit(CLOCK_BUFFERS) -root_buf [lindex $kit(CLOCK_BUFFERS) end] \
  {*}$::env(CTS_ARGS)

# A clock of a few registers can be left without a tree: its port then drives
# every sink. Such a net gets one buffer.
dict for {clock net} $clock_roots {
  set loads [llength [$net getITerms]]
  if {$loads > 1} {
    puts "CTS: $clock root drives $loads pins, buffered"
    insert_buffer -buffer_cell [lindex $kit(CLOCK_BUFFERS) 1] -net [$net getName] \
      -buffer_name ${clock}_root -net_name ${clock}_root
  }
}

# ------------------------------------------------------------------------------
#  SRAM clock pins onto the register tree
# ------------------------------------------------------------------------------

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Leaf nets: reached from the root through buffers alone and driving flops,
# not clock gates
proc leaf_nets {root} {
  set leaves {}
  set frontier [list $root]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      set flops 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
          incr flops
        } elseif {[regexp {^BUF} [$master getName]]} {
          set out [output_net [$iterm getInst]]
          if {$out ne "NULL"} {
            lappend next $out
          }
        }
      }
      if {$flops > 0} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

# Nearest sink of a net to a point, in database units
proc sink_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Each SRAM gets a buffer of its own beside its clock pins, driven from the
# net above the nearest leaf buffer. It then sits as deep in the tree as the
# flops, and no leaf net is stretched out to the macro.
set sram_clocks {}
foreach entry $sram_pins {
  lassign $entry clock iterm
  dict lappend sram_clocks [[$iterm getInst] getName] $entry
}

set clock_gap [expr {round(1.0 * $dbu)}]
dict for {name entries} $sram_clocks {
  lassign [lindex $entries 0] clock iterm
  set inst [$iterm getInst]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set leaf ""
  set leaf_distance 0
  foreach net [leaf_nets [dict get $clock_roots $clock]] {
    set distance [sink_distance $net $pin_x $pin_y]
    if {$distance ne "" && ($leaf eq "" || $distance < $leaf_distance)} {
      set leaf $net
      set leaf_distance $distance
    }
  }
  if {$leaf eq ""} {
    error "no leaf net of $clock near $name"
  }
  set leaf_driver [driver_of $leaf]
  set parent [[$leaf_driver findITerm A] getNet]

  set master [$leaf_driver getMaster]
  set buffer [odb::dbInst_create $block $master "sram_clock_[llength [$block getInsts]]"]
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $clock_gap - [$master getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $clock_gap}]
  }
  $buffer setLocation $x [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "[$buffer getName]_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach entry $entries {
    [lindex $entry 1] connect $net
  }
  puts [format "CTS: %s on %s from %s, nearest leaf sink %.1f um" $name [$buffer getName] \
    [$parent getName] [expr {$leaf_distance / double($dbu)}]]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
#  Constraints behind the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
stage_report tree
stage_paths tree

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# Sign-off wants a buffer between every switching port and its logic. The
# repairs below keep these.
buffer_ports -inputs -outputs -buffer_cell $kit(PORT_DRIVER)

# buffer_ports passes over an input whose loads include asynchronous clear
# pins (the core reset), so any input that still meets logic gets its buffer
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in {clk_core hclk}} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $kit(PORT_DRIVER)} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]_port
  puts "CTS: input [$bterm getName] meets logic, buffered"
  insert_buffer -buffer_cell $kit(PORT_DRIVER) -net [$net getName] -buffer_name $name -net_name $name
}
repair_design
repair_timing -setup -setup_margin [setup_margin cts]
repair_timing -hold -hold_margin [hold_margin cts] -setup_margin [setup_margin cts] \
  -max_buffer_percent 20
detailed_placement
check_placement

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
#  Reports and results
# ------------------------------------------------------------------------------

estimate_parasitics -placement
stage_report cts
stage_paths cts
report_design_area

write_db $result/cmt.odb
write_sdc $result/cmt.sdc
