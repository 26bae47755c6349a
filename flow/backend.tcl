# ==============================================================================
#  backend.tcl                     corners, constraints and reports of late stages
# ==============================================================================

set result $::env(RESULT_DIR)
set stage_start [clock seconds]
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/margins.tcl
source $::env(FLOW_DIR)/hold_census.tcl
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
#  Corners and database
# ------------------------------------------------------------------------------

# The SRAM views are typical only, so both corners read the same ones
define_corners SS FF
foreach lib [concat $kit(LIBS_SS) $kit(MACRO_LIBS)] {
  read_liberty -corner SS $lib
}
foreach lib [concat $kit(LIBS_FF) $kit(MACRO_LIBS)] {
  read_liberty -corner FF $lib
}

read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set platform $::env(FLOW_HOME)/platforms/asap7
set extraction_rules $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
#  Constraints and wire model
# ------------------------------------------------------------------------------

# The SDC is read again once the tree stands, so that the port budgets take
# the registers' mean clock arrival as their reference
proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # The scan enable stays free in the flow, so that shift paths get hold repair
  unset_case_analysis [get_ports scan_en]
}

# The platform's clock wires at 51 ohm/um lie far above the middle layers
# that the tree uses. The table derived from this block's own extraction
# gives M2 to M7 and the signal and clock wires.
source $platform/setRC.tcl
source $::env(FLOW_DIR)/layer_rc.tcl

# The technology LEF gives the cuts no resistance, so extraction would leave
# vias out. The platform's values, in kilohm, go onto the cut layers in ohm.
proc set_cut_resistance {} {
  set channel [open $::platform/setRC.tcl]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
      [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohm * 1000.0}]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    error "no via resistance in $::platform/setRC.tcl"
  }
}

set_dont_use $kit(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

# The kit's fill list in every threshold flavour, since each row segment
# takes fill of its neighbours' implant. Decap cells carry M1 shapes, so
# between routed wires only the metal-free fillers go in.
proc fill_masters {{metal_free 0}} {
  set names {}
  foreach flavour {L R SL} {
    foreach cell $::kit(FILL_CELLS) {
      if {!$metal_free || [string match FILLER* $cell]} {
        lappend names [regsub {_L$} $cell _$flavour]
      }
    }
  }
  return $names
}

# ------------------------------------------------------------------------------
#  Reports
# ------------------------------------------------------------------------------

proc corner_slack {corner side} {
  set worst ""
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
  }
  if {$worst eq ""} {
    set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
  }
  return [list $worst $total]
}

# One line per corner, in ps, with the cell count and the share of the core
# that cells other than fill take
proc stage_report {stage} {
  set core [$::block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($::dbu * $::dbu)}]
  set cells 0
  set fill 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      incr fill
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
  }
  set elapsed [expr {[clock seconds] - $::stage_start}]
  set lines {}
  lappend lines [format "%-14s %-6s %10s %12s %10s %12s" stage corner "setup ps" "setup TNS" "hold ps" "hold TNS"]
  foreach corner {SS FF} {
    lassign [corner_slack $corner max] setup setup_total
    lassign [corner_slack $corner min] hold hold_total
    lappend lines [format "%-14s %-6s %10.1f %12.1f %10.1f %12.1f" $stage $corner $setup $setup_total $hold $hold_total]
  }
  lappend lines [format "%-14s cells %d, fill %d, utilization %.1f%%, %d s" \
    $stage $cells $fill [expr {100.0 * $area / $core_area}] $elapsed]
  set file [open $::result/summary.txt a]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}

proc stage_paths {name} {
  report_checks -path_delay max -corner SS -group_path_count 20 -sort_by_slack \
    -fields {fanout capacitance slew} > $::result/${name}_setup.rpt
  report_checks -path_delay min -corner FF -group_path_count 20 -sort_by_slack \
    -fields {fanout capacitance slew} > $::result/${name}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::result/${name}_electrical.rpt
  report_clock_skew > $::result/${name}_clocks.rpt
  report_clock_latency >> $::result/${name}_clocks.rpt
}

file delete $result/summary.txt
