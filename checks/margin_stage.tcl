# ==============================================================================
#  margin_stage.tcl                setup slack of every endpoint at one stage
# ==============================================================================

# STAGE synthesis takes the slacks that synthesis wrote beside its netlist
# (SLACK_FILE), as synthesis timed them: ideal clocks and wires by fan-out.
# Its margin acts on that timing. The same netlist timed here without wires
# comes out about 200 ps faster at the worst endpoint, which would count wire
# delay that synthesis already allows for as loss. Every endpoint of the file
# must be a pin or port of NETLIST.
#
# STAGE place, cts or global_route reads that stage's database under the
# flow's own set-up (FLOW_DIR/backend.tcl, which reads STAGE_DB), so the wires
# are estimated as the flow estimated them. Clocks are ideal at placement.
# STAGE extracted reads a routed DEF_FILE and extracts it afresh with the
# platform's via resistance, or takes SPEF_FILE.

source $::env(CHECKS_DIR)/layout.tcl
check_env {STAGE OUT_FILE}

proc read_synthesis_slacks {path} {
  if {![file readable $path]} {
    check_fail "cannot run: no endpoint slacks $path"
  }
  set stream [open $path]
  set lines [split [read $stream] \n]
  close $stream

  set slacks {}
  foreach line $lines {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      check_fail "cannot run: unread line in $path: $line"
    }
    lassign $line name slack
    if {[string first / $name] >= 0} {
      set found [get_pins -quiet $name]
    } else {
      set found [get_ports -quiet $name]
    }
    if {[llength $found] != 1} {
      check_fail "endpoint $name of $path is not in the netlist"
    }
    lappend slacks $name $slack
  }
  return $slacks
}

switch $::env(STAGE) {
  synthesis {
    check_env {SLACK_FILE NETLIST}
    if {![file readable $::env(NETLIST)]} {
      check_fail "cannot run: no netlist $::env(NETLIST)"
    }
    read_lef $kit(TECH_LEF)
    foreach lef [concat $kit(CELL_LEFS) $kit(MACRO_LEFS)] {
      read_lef $lef
    }
    foreach lib [concat $kit(LIBS_SS) $kit(MACRO_LIBS)] {
      read_liberty $lib
    }
    read_verilog $::env(NETLIST)
    link_design cmt
  }
  place -
  cts -
  global_route {
    check_env {FLOW_DIR STAGE_DB RESULT_DIR}
    if {![file readable $::env(STAGE_DB)]} {
      check_fail "cannot run: no database $::env(STAGE_DB)"
    }
    file mkdir $::env(RESULT_DIR)
    source $::env(FLOW_DIR)/backend.tcl
    if {$::env(STAGE) ne "place"} {
      set ::clock_tree_built 1
    }
    read_constraints

    # The flow leaves the scan enable free, the check times functional mode.
    # The flow's files set a global named stage, so the environment decides.
    set_case_analysis 0 [get_ports scan_en]
    if {$::env(STAGE) eq "global_route"} {
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  extracted {
    check_env {DEF_FILE SDC_FILE}
    read_layout $::env(DEF_FILE)
    read_libraries SS
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
      read_spef $::env(SPEF_FILE)
    } elseif {[routed [ord::get_db_block]]} {
      set_via_resistance
      extract_for_timing extracted
    } else {
      check_fail "cannot run: $::env(DEF_FILE) is not routed and no SPEF_FILE is given"
    }
    read_timing $::env(SDC_FILE) 1 SS 0
  }
  default {
    check_fail "cannot run: unknown stage $::env(STAGE)"
  }
}

# ------------------------------------------------------------------------------
#  Endpoint slacks, the worst over the loaded corners
# ------------------------------------------------------------------------------

if {$::env(STAGE) eq "synthesis"} {
  set slacks [read_synthesis_slacks $::env(SLACK_FILE)]
} else {
  set slacks {}
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e9} {
      lappend slacks [get_full_name $pin] $slack
    }
  }
}

# After extraction, each endpoint under the rule's 200 ps is classed by its
# worst path (specification 10.2): "wire" if the path holds only buffers,
# inverters and wire, "hold" if it holds logic and a hold buffer (the repair
# names them holdN), and "logic" otherwise. Only the last loses what the
# repairs of synthesis, placement and the clock tree act on: the others lose
# the port and hold buffers of later stages, whose hold repair keeps its own
# setup margin.
set classes [dict create]
if {$::env(STAGE) eq "extracted"} {
  set near_ps [expr {[info exists ::env(CLASS_BOUND_PS)] ? $::env(CLASS_BOUND_PS) : 200.0}]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $near_ps -sort_by_slack] {
    set logic 0
    set hold 0
    set points [get_property $path points]
    foreach point [lrange $points 1 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[regexp {^hold[0-9]+$} [get_full_name $cell]]} {
        set hold 1
      } elseif {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
        set logic 1
      }
    }
    set class [expr {!$logic ? "wire" : ($hold ? "hold" : "logic")}]
    dict set classes [get_full_name [get_property $path endpoint]] $class
  }
  set counts [dict create logic 0 hold 0 wire 0]
  dict for {name class} $classes {
    dict incr counts $class
  }
  puts "endpoints under $near_ps ps: [dict get $counts logic] with logic alone,\
    [dict get $counts hold] with logic and hold buffers, [dict get $counts wire] through buffers and wire alone"
}

set stream [open $::env(OUT_FILE) w]
set worst ""
foreach {name slack} $slacks {
  if {[dict exists $classes $name]} {
    puts $stream "$name $slack [dict get $classes $name]"
  } else {
    puts $stream "$name $slack"
  }
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $stream
set count [expr {[llength $slacks] / 2}]
if {$count == 0} {
  check_fail "no constrained endpoint at stage $::env(STAGE)"
}
puts [format "worst slack max %.2f" $worst]
puts "$count endpoints at stage $::env(STAGE) written to $::env(OUT_FILE)"
