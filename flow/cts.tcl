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

# Nets from NET up to the root buffer's output, through buffers alone. The
# port's own net is left out, since a load there delays the whole tree.
proc ancestors {net} {
  set nets {}
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $nets
    }
    lappend nets $net
    set net [[$driver findITerm A] getNet]
  }
}

# Late clock arrival where a net starts, in ps; 0 at the clock port
proc net_arrival {net} {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0.0
  }
  return [get_property [get_pins [$driver getName]/Y] arrival_max_rise]
}

# Flops and latches only, the SRAMs left out
proc mean_register_arrival {clock} {
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [[$inst getMaster] getName]
    }
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# The SRAM inputs need about 50 ps of hold at every corner, which the tree
# gives when the SRAM clocks lead the registers. The SRAMs get a branch of
# their own from the root buffer's output, two buffer stages deep against
# the registers' four or five: a trunk buffer for each SRAM group and one
# buffer beside each macro's clock pins. Loads on the root net delay every
# branch alike, so the registers' skew is unchanged (specification,
# section 14).
set kit(SRAM_TRUNK_BUFFER) [lindex $kit(CLOCK_BUFFERS) 3]
set kit(SRAM_CLOCK_BUFFER) [lindex $kit(CLOCK_BUFFERS) 1]
# The macro buffers stand 3 um clear of the macro's edge and are smaller
# than the trunk: the first trial drew its worst supply drop at a larger
# buffer 1 um from a payload SRAM's edge, in the channel between columns
set clock_gap [expr {round(3.0 * $dbu)}]

proc place_clock_buffer {name master_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

# SRAM groups by their unit, each with its centre
set groups {}
foreach entry $sram_pins {
  lassign $entry clock iterm
  set inst [$iterm getInst]
  regexp {^(u_[a-z_]+)} [$inst getName] -> unit
  dict set groups "$clock $unit" "[$inst getName]/[[$iterm getMTerm] getName]" $entry
}

dict for {key members} $groups {
  lassign $key clock unit
  set root_net [lindex [ancestors [lindex [leaf_nets [dict get $clock_roots $clock]] 0]] end]
  set sum_x 0
  set sum_y 0
  set macros {}
  dict for {name entry} $members {
    set inst [[lindex $entry 1] getInst]
    if {$inst ni $macros} {
      lappend macros $inst
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set trunk [place_clock_buffer sram_trunk_${unit} $kit(SRAM_TRUNK_BUFFER) \
    [expr {$sum_x / [llength $macros]}] [expr {$sum_y / [llength $macros]}]]
  [$trunk findITerm A] connect $root_net
  set trunk_net [output_net $trunk]

  foreach inst $macros {
    set pins {}
    dict for {name entry} $members {
      if {[[lindex $entry 1] getInst] eq $inst} {
        lappend pins [lindex $entry 1]
      }
    }
    set pin_box [[lindex $pins 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set macro_box [$inst getBBox]
    set master [[ord::get_db] findMaster $kit(SRAM_CLOCK_BUFFER)]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMin] - $clock_gap - [$master getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $clock_gap}]
    }
    set buffer [place_clock_buffer "sram_clock_[llength [$block getInsts]]" $kit(SRAM_CLOCK_BUFFER) \
      $x [expr {$pin_y - [$master getHeight] / 2}]]
    [$buffer findITerm A] connect $trunk_net
    foreach pin $pins {
      $pin connect [output_net $buffer]
    }
    puts "CTS: [$inst getName] on [$buffer getName] from [$trunk getName] on [$root_net getName]"
  }
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
#  Scan chains by clock leaf
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_order.tcl
scan_restitch_by_leaf $::env(CHAINS_IN) $result/chains.txt

# ------------------------------------------------------------------------------
#  Constraints behind the tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
#  SRAM clock lead
# ------------------------------------------------------------------------------

# The SRAM clocks lead the registers by as much as the register tree below
# the root net is slower than the SRAM branch. The tree builder's depth
# follows the netlist: 5 to 6 buffer levels from the port on the netlist of
# whole run whole-1 (lead about 100 ps at SS) and 4 to 5 on that of whole-2
# (25 to 33 ps). While the smallest lead at SS is short of the stated lead
# (specification, section 14) by more than lead_short, the register side of
# the root net gets one more buffer beside the root buffer, which the SRAM
# trunks skip. The stage is common to every register, so their skew stays,
# and so do the port budgets, which count from the registers' mean arrival.
set sram_lead(target) 80.0
set sram_lead(short)  15.0
set sram_lead(stages)  3

proc sram_leads {clock} {
  set mean [mean_register_arrival $clock]
  set leads {}
  foreach entry $::sram_pins {
    lassign $entry pin_clock iterm
    if {$pin_clock ne $clock} {
      continue
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    lappend leads [expr {$mean - [get_property $pin arrival_max_rise]}]
  }
  return $leads
}

set lead_stages 0
dict for {clock net} $clock_roots {
  if {[llength [sram_leads $clock]] == 0} {
    continue
  }
  while 1 {
    set leads [sram_leads $clock]
    set lead [tcl::mathfunc::min {*}$leads]
    puts [format "CTS: %s SRAM lead at SS %.1f to %.1f ps with %d lead stages" $clock $lead \
      [tcl::mathfunc::max {*}$leads] $lead_stages]
    if {$lead >= $sram_lead(target) - $sram_lead(short) || $lead_stages >= $sram_lead(stages)} {
      break
    }
    # The root net is the one that feeds the SRAM trunks
    foreach key [dict keys $groups] {
      if {[lindex $key 0] eq $clock} {
        set root_net [[[$block findInst sram_trunk_[lindex $key 1]] findITerm A] getNet]
        break
      }
    }
    set root_buffer [driver_of $root_net]
    set loads {}
    set load_iterms {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isOutputSignal] || [string match sram_trunk_* [[$iterm getInst] getName]]} {
        continue
      }
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lappend load_iterms $iterm
    }
    lassign [$root_buffer getLocation] x y
    incr lead_stages
    insert_buffer -buffer_cell [[$root_buffer getMaster] getName] -load_pins $loads \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${clock}_lead_$lead_stages -net_name ${clock}_lead_$lead_stages
    [[lindex $load_iterms 0] getNet] setSigType CLOCK
    estimate_parasitics -placement
  }
}
detailed_placement
estimate_parasitics -placement

# The port budgets take the register pin nearest the mean clock arrival when
# the constraints are read. Read before the tree's wires were estimated, the
# pin chosen lay up to 11 ps off the mean at SS and 5 ps at FF once they
# were, and every port endpoint took hold buffers for the difference.
read_constraints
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
hold_census cts
set mean [mean_register_arrival clk_core]
foreach entry $sram_pins {
  set iterm [lindex $entry 1]
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  puts [format "CTS: %s clock at %.1f ps, %.1f ps ahead of the registers' mean %.1f ps" \
    [get_full_name $pin] $arrival [expr {$mean - $arrival}] $mean]
}
report_design_area

write_db $result/cmt.odb
write_sdc $result/cmt.sdc
