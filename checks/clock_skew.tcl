# ==============================================================================
#  clock_skew.tcl                  register clock skew and SRAM clock lead
# ==============================================================================

source $::env(CHECKS_DIR)/layout.tcl
check_env {DEF_FILE SDC_FILE RC_FILE LIMIT_PCT SRAM_LEAD_PS SRAM_LEAD_TOLERANCE_PS}
foreach name {SRAM_LEAD_PS SRAM_LEAD_TOLERANCE_PS} {
  if {![string is double -strict $::env($name)]} {
    check_fail "cannot run: $name is not a number: $::env($name)"
  }
}
read_layout $::env(DEF_FILE)
# SS unless CORNER names another: the SRAM lead's lower bound matters most
# at FF, where the SRAM inputs' hold is judged, and its upper bound at SS
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
read_timing $::env(SDC_FILE) 1 $corner
source $::env(RC_FILE)

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set source "parasitics from $::env(SPEF_FILE)"
} elseif {[routed $block]} {
  set_via_resistance
  extract_for_timing clock_skew
  set source "parasitics extracted with the platform's via resistance"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# ------------------------------------------------------------------------------
#  Sinks: register clock pins and SRAM clock pins
# ------------------------------------------------------------------------------

# Macros are all SRAMs, and each must show a clock pin
set registers {}
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found 0
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
      lappend srams $pin
      incr found
    }
  }
  if {$found == 0} {
    check_fail "cannot run: SRAM [$inst getName] has no clock pin"
  }
}
set srams [lsort -unique $srams]
set sram_names [lmap pin $srams {get_full_name $pin}]
foreach pin [lsort -unique [all_registers -clock_pins]] {
  if {[get_full_name $pin] ni $sram_names} {
    lappend registers $pin
  }
}

# The late rising arrival at each sink, with an ideal source, is its insertion delay
set unclocked {}
foreach kind {registers srams} {
  foreach pin [set $kind] {
    set pin_clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $pin_clocks] != 1 || ![string is double -strict $arrival] || abs($arrival) > 1e9} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals($kind,[get_name $pin_clocks]) [list $arrival [get_full_name $pin]]
  }
}
set clocks [lsort -unique [lmap key [array names arrivals] {lindex [split $key ,] 1}]]

# ------------------------------------------------------------------------------
#  Register skew by clock
# ------------------------------------------------------------------------------

puts "[llength $registers] register and [llength $srams] SRAM clock pins, corner $corner, $source"
puts [format "%-10s %7s %10s %10s %10s %10s %10s" clock registers "min ps" "mean ps" "max ps" "skew ps" "limit ps"]
set misses {}
set worst_skew 0.0
set worst_insertion 0.0
foreach clock $clocks {
  if {![info exists arrivals(registers,$clock)]} {
    continue
  }
  set sorted [lsort -real -index 0 $arrivals(registers,$clock)]
  set early [lindex $sorted 0]
  set late [lindex $sorted end]
  set sum 0.0
  foreach item $sorted {
    set sum [expr {$sum + [lindex $item 0]}]
  }
  set mean($clock) [expr {$sum / [llength $sorted]}]
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  set limit [expr {[get_property [get_clocks $clock] period] * $::env(LIMIT_PCT) / 100.0}]
  puts [format "%-10s %7d %10.1f %10.1f %10.1f %10.1f %10.1f" $clock [llength $sorted] \
          [lindex $early 0] $mean($clock) [lindex $late 0] $skew $limit]
  puts "  earliest [lindex $early 1]"
  puts "  latest   [lindex $late 1]"
  set worst_skew [expr {max($worst_skew, $skew)}]
  set worst_insertion [expr {max($worst_insertion, [lindex $late 0])}]
  if {$skew > $limit} {
    lappend misses [format "%s skew %.1f ps above %.1f ps" $clock $skew $limit]
  }
}
puts "corner $corner"
puts [format "FIGURE clock_skew_ps %.1f" $worst_skew]
puts [format "FIGURE clock_insertion_ps %.1f" $worst_insertion]

# ------------------------------------------------------------------------------
#  SRAM clock lead
# ------------------------------------------------------------------------------

# The lead of an SRAM is the mean insertion delay of the register clock pins
# of its clock less the SRAM's own insertion delay, so an early SRAM clock
# has a positive lead
set lead $::env(SRAM_LEAD_PS)
set tolerance $::env(SRAM_LEAD_TOLERANCE_PS)
set worst_deviation ""
set worst_sram ""
set off_lead {}
set figures {}
if {[llength $srams] > 0} {
  puts [format "%-56s %-10s %10s %10s %10s" "SRAM clock pin" clock "arrival ps" "lead ps" "off ps"]
}
foreach clock $clocks {
  if {![info exists arrivals(srams,$clock)]} {
    continue
  }
  if {![info exists mean($clock)]} {
    check_fail "cannot run: no register on $clock to hold the SRAM lead to"
  }
  foreach item [lsort -index 1 $arrivals(srams,$clock)] {
    lassign $item arrival name
    set sram_lead [expr {$mean($clock) - $arrival}]
    set deviation [expr {$sram_lead - $lead}]
    puts [format "%-56s %-10s %10.1f %10.1f %+10.1f" $name $clock $arrival $sram_lead $deviation]
    set label [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
    lappend figures [format "FIGURE sram_lead_%s_ps %.1f" $label $sram_lead]
    if {$worst_deviation eq "" || abs($deviation) > abs($worst_deviation)} {
      set worst_deviation $deviation
      set worst_sram $name
    }
    if {abs($deviation) > $tolerance} {
      lappend off_lead $name
    }
  }
}
if {$worst_deviation ne ""} {
  foreach figure $figures {
    puts $figure
  }
  puts [format "FIGURE sram_lead_deviation_ps %+.1f" $worst_deviation]
  if {[llength $off_lead] > 0} {
    lappend misses [format "SRAM lead outside %.1f +- %.1f ps on %d of %d SRAM clock pins, worst %+.1f ps at %s" \
                      $lead $tolerance [llength $off_lead] [llength $srams] $worst_deviation $worst_sram]
  }
}

if {[llength $unclocked] > 0} {
  lappend misses "[llength $unclocked] sinks with no single clock arrival, first [lindex $unclocked 0]"
}
if {[array size arrivals] == 0} {
  lappend misses "no clocked sink"
}
if {[llength $misses] > 0} {
  check_fail [join $misses "; "]
}
set verdict "at $corner, register skew of every clock within $::env(LIMIT_PCT)% of its period"
if {[llength $srams] > 0} {
  append verdict ", lead of every SRAM clock within $lead +- $tolerance ps"
}
puts "PASS  $verdict"
