# ==============================================================================
#  clock_skew.tcl                  clock skew and insertion delay at every sink
# ==============================================================================

source $::env(CHECKS_DIR)/layout.tcl
check_env {DEF_FILE SDC_FILE RC_FILE LIMIT_PCT}
read_layout $::env(DEF_FILE)
read_timing $::env(SDC_FILE)
source $::env(RC_FILE)

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set source "parasitics from $::env(SPEF_FILE)"
} elseif {[routed $block]} {
  extract_for_timing clock_skew
  set source "extracted parasitics"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# ------------------------------------------------------------------------------
#  Sinks: register clock pins and macro clock pins
# ------------------------------------------------------------------------------

set sinks [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend sinks $pin
    }
  }
}
set sinks [lsort -unique $sinks]

# The late rising arrival at each sink, with an ideal source, is its insertion delay
set unclocked {}
foreach pin $sinks {
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  lappend arrivals([get_name $clocks]) [list $arrival [get_full_name $pin]]
}

# ------------------------------------------------------------------------------
#  Report by clock
# ------------------------------------------------------------------------------

puts "[llength $sinks] clock sinks, $source"
puts [format "%-10s %7s %10s %10s %10s %10s %10s" clock sinks "min ps" "mean ps" "max ps" "skew ps" "limit ps"]
set misses {}
set worst_skew 0.0
set worst_insertion 0.0
foreach clock [lsort [array names arrivals]] {
  set sorted [lsort -real -index 0 $arrivals($clock)]
  set early [lindex $sorted 0]
  set late [lindex $sorted end]
  set sum 0.0
  foreach item $sorted {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean [expr {$sum / [llength $sorted]}]
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  set limit [expr {[get_property [get_clocks $clock] period] * $::env(LIMIT_PCT) / 100.0}]
  puts [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f %10.1f" $clock [llength $sorted] \
          [lindex $early 0] $mean [lindex $late 0] $skew $limit]
  puts "  earliest [lindex $early 1]"
  puts "  latest   [lindex $late 1]"
  set worst_skew [expr {max($worst_skew, $skew)}]
  set worst_insertion [expr {max($worst_insertion, [lindex $late 0])}]
  if {$skew > $limit} {
    lappend misses [format "%s skew %.1f ps above %.1f ps" $clock $skew $limit]
  }
}
puts [format "FIGURE clock_skew_ps %.1f" $worst_skew]
puts [format "FIGURE clock_insertion_ps %.1f" $worst_insertion]

if {[llength $unclocked] > 0} {
  lappend misses "[llength $unclocked] sinks with no single clock arrival, first [lindex $unclocked 0]"
}
if {[array size arrivals] == 0} {
  lappend misses "no clocked sink"
}
if {[llength $misses] > 0} {
  check_fail [join $misses "; "]
}
puts "PASS  skew of every clock within $::env(LIMIT_PCT)% of its period"
