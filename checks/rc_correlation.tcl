# ==============================================================================
#  rc_correlation.tcl              layer RC table against extraction
# ==============================================================================

# MODE compare holds the estimate of TABLE_FILE to extraction, layer by layer
# and cut by cut.
# MODE derive writes TABLE_FILE from the extraction of this layout.

source $::env(CHECKS_DIR)/layout.tcl
check_env {DEF_FILE MODE TABLE_FILE LIMIT_PCT MIN_SHARE_PCT}
read_layout $::env(DEF_FILE)
set block [ord::get_db_block]
if {![routed $block]} {
  check_fail "cannot run: $::env(DEF_FILE) has no routed wires"
}

# ------------------------------------------------------------------------------
#  Extraction, one resistor for each wire shape
# ------------------------------------------------------------------------------

# Both modes extract with the platform's via resistance, as sign-off does, so
# the via values that derive writes are the ones that compare holds it to
set_via_resistance
extract_parasitics -ext_model_file [rcx_rules] -max_res 0 -no_merge_via_res

# Capacitance of a segment includes its coupling, grounded as timing takes it
proc add {key value} {
  global sum
  set sum($key) [expr {[info exists sum($key)] ? $sum($key) + $value : $value}]
}

set nets 0
foreach net [$block getNets] {
  set kind [string tolower [$net getSigType]]
  set wire [$net getWire]
  if {$kind ni {signal clock} || $wire eq "NULL"} {
    continue
  }
  incr nets
  set shapes [dict create]
  foreach rseg [$net getRSegs] {
    set id [$rseg getShapeId]
    set values [list [$rseg getResistance 0] [$rseg getCapacitance 0 1.0]]
    if {[dict exists $shapes $id]} {
      set values [lmap old [dict get $shapes $id] new $values {expr {$old + $new}}]
    }
    dict set shapes $id $values
  }
  dict for {id values} $shapes {
    lassign $values ohms femtofarads
    set shape [$wire getShape $id]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set name [[[$via getBottomLayer] getUpperLayer] getName]
      add vias,$name 1
      add via_ohms,$name $ohms
      continue
    }
    # The layers are judged on signal nets, since clock nets have wider spacing
    set span [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
    set keys [list $kind]
    if {$kind eq "signal"} {
      lappend keys [[$shape getTechLayer] getName]
    }
    foreach key $keys {
      add length,$key $span
      add femtofarads,$key $femtofarads
      add delay,$key [expr {$ohms * $femtofarads / 2}]
      add square,$key [expr {$span * $span}]
    }
  }
}

set layers {}
set total 0.0
foreach key [array names sum length,M*] {
  set name [lindex [split $key ,] 1]
  lappend layers $name
  set total [expr {$total + $sum($key)}]
}
set layers [lsort -dictionary $layers]
if {$total == 0} {
  check_fail "cannot run: no routed signal wire"
}
set judged {}
foreach name $layers {
  if {100.0 * $sum(length,$name) / $total >= $::env(MIN_SHARE_PCT)} {
    lappend judged $name
  }
}
puts "$nets routed nets, [format %.0f $total] um of wire"

# ------------------------------------------------------------------------------
#  Derive: resistance in kohm and capacitance in fF, per um and per via
# ------------------------------------------------------------------------------

# Per um: c from the summed capacitance, r from the summed RC delay of the
# segments, each taken as R C / 2
proc fit {key} {
  global sum
  set c [expr {$sum(femtofarads,$key) / $sum(length,$key)}]
  set r [expr {2.0 * $sum(delay,$key) / ($c * $sum(square,$key))}]
  return [list [expr {$r / 1000.0}] $c]
}

if {$::env(MODE) eq "derive"} {
  set stream [open $::env(TABLE_FILE) w]
  puts $stream "# [string repeat = 78]"
  puts $stream "#  [format %-31s [file tail $::env(TABLE_FILE)]] layer RC table, written by checks/rc_correlation.tcl"
  puts $stream "# [string repeat = 78]"
  puts $stream ""
  puts $stream "# Extraction of $::env(DEF_FILE), $nets nets, in kohm and fF per um. The"
  puts $stream "# capacitance gives each layer's extracted total, and the resistance its"
  puts $stream "# RC delay with that capacitance. The vias are the mean extracted"
  puts $stream "# resistance per via, with the platform's resistance on every cut."
  foreach name $layers {
    lassign [fit $name] r c
    puts $stream [format "set_layer_rc -layer %-3s -resistance %.5e -capacitance %.5e" $name $r $c]
  }
  puts $stream ""
  foreach key [lsort -dictionary [array names sum vias,*]] {
    set name [lindex [split $key ,] 1]
    puts $stream [format "set_layer_rc -via %-3s -resistance %.5e" $name \
                    [expr {$sum(via_ohms,$name) / $sum($key) / 1000.0}]]
  }
  puts $stream ""
  foreach kind {signal clock} {
    if {[info exists sum(length,$kind)]} {
      lassign [fit $kind] r c
      puts $stream [format "set_wire_rc -%-6s -resistance %.5e -capacitance %.5e" $kind $r $c]
    }
  }
  close $stream
  puts "wrote $::env(TABLE_FILE)"
}

# ------------------------------------------------------------------------------
#  Compare the table's estimate with extraction, summed over each layer
# ------------------------------------------------------------------------------

if {![file readable $::env(TABLE_FILE)]} {
  check_fail "cannot run: no layer RC table $::env(TABLE_FILE)"
}
set stream [open $::env(TABLE_FILE)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> name r c]} {
    set table($name) [list [expr {$r * 1000.0}] $c]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name r]} {
    set via_table($name) [expr {$r * 1000.0}]
  }
}
close $stream

puts [format "%-6s %7s %10s %10s %8s %10s %10s %8s" layer share "est fF" "ext fF" "C err" "est fs" "ext fs" "RC err"]
set worst 0.0
set misses {}
foreach name $judged {
  if {![info exists table($name)]} {
    check_fail "cannot run: $::env(TABLE_FILE) has no value for $name"
  }
  lassign $table($name) r c
  set estimate_c [expr {$c * $sum(length,$name)}]
  set estimate_delay [expr {$r * $c * $sum(square,$name) / 2}]
  set error_c [expr {100.0 * ($estimate_c - $sum(femtofarads,$name)) / $sum(femtofarads,$name)}]
  set error_delay [expr {100.0 * ($estimate_delay - $sum(delay,$name)) / $sum(delay,$name)}]
  puts [format "%-6s %6.1f%% %10.1f %10.1f %+7.1f%% %10.0f %10.0f %+7.1f%%" $name \
          [expr {100.0 * $sum(length,$name) / $total}] $estimate_c $sum(femtofarads,$name) $error_c \
          $estimate_delay $sum(delay,$name) $error_delay]
  foreach error [list $error_c $error_delay] {
    set worst [expr {max($worst, abs($error))}]
  }
  if {abs($error_c) > $::env(LIMIT_PCT) || abs($error_delay) > $::env(LIMIT_PCT)} {
    lappend misses $name
  }
}
puts "layers under $::env(MIN_SHARE_PCT)% of the wire are not judged"

# ------------------------------------------------------------------------------
#  Compare the table's via resistance with extraction, per via
# ------------------------------------------------------------------------------

set cuts [lsort -dictionary [lmap key [array names sum vias,*] {lindex [split $key ,] 1}]]
puts [format "%-6s %9s %10s %10s %8s" cut vias "est ohm" "ext ohm" "R err"]
set worst_via 0.0
foreach name $cuts {
  if {![info exists via_table($name)]} {
    check_fail "cannot run: $::env(TABLE_FILE) has no via resistance for $name"
  }
  set extracted [expr {$sum(via_ohms,$name) / $sum(vias,$name)}]
  set error_via [expr {100.0 * ($via_table($name) - $extracted) / $extracted}]
  puts [format "%-6s %9d %10.2f %10.2f %+7.1f%%" $name $sum(vias,$name) $via_table($name) $extracted $error_via]
  set worst_via [expr {max($worst_via, abs($error_via))}]
  if {abs($error_via) > $::env(LIMIT_PCT)} {
    lappend misses $name
  }
}

puts [format "FIGURE rc_error_max_pct %.2f" $worst]
puts [format "FIGURE via_error_max_pct %.2f" $worst_via]
if {[llength $misses] > 0} {
  check_fail "estimate off extraction by more than $::env(LIMIT_PCT)% on [join $misses {, }]"
}
puts "PASS  capacitance and RC delay within $::env(LIMIT_PCT)% on [join $judged {, }], via resistance on [join $cuts {, }]"
