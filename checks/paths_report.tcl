# ==============================================================================
#  paths_report.tcl                worst paths and hold-buffer census report
# ==============================================================================

# tclsh checks/paths_report.tcl OUT_FILE PARTS_DIR SETUP_MODE MODE ...
# PARTS_DIR holds setup_SS_MODE.txt, hold_FF_MODE.txt and buffers_MODE.tsv
# as written by paths.tcl.

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

if {[llength $argv] < 4} {
  fail "cannot run: usage OUT_FILE PARTS_DIR SETUP_MODE MODE ..."
}
set modes [lassign $argv out_file parts_dir setup_mode]

# Buffers nearer than this to the core's edge or an SRAM are counted there, in um
set near_um 10.0

proc read_part {name} {
  set path [file join $::parts_dir $name]
  if {![file readable $path]} {
    fail "cannot run: no part $path"
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  return $lines
}

# A section: its source line, its table and its figure
proc read_section {name} {
  set lines [read_part $name]
  set figures [lsearch -all -inline $lines {FIGURE *}]
  if {[llength $figures] == 0 || [llength $lines] < 3} {
    fail "no path in [file join $::parts_dir $name]"
  }
  return [list [lsearch -all -inline -not $lines {FIGURE *}] $figures]
}

# ------------------------------------------------------------------------------
#  Hold buffers of each mode
# ------------------------------------------------------------------------------

foreach mode $modes {
  set lines [read_part buffers_$mode.tsv]
  set columns [split [lindex $lines 0] \t]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != [llength $columns]} {
      fail "unparsed line in buffers_$mode.tsv: $line"
    }
    set row {}
    foreach column $columns value $fields {
      dict set row $column $value
    }
    dict set buffers([dict get $row buffer]) $mode $row
  }
}
set names [lsort -dictionary [array names buffers]]
if {[llength $names] == 0} {
  fail "no hold buffer in the parts"
}
foreach name $names {
  if {[dict size $buffers($name)] != [llength $modes]} {
    fail "hold buffer $name is not listed in every mode"
  }
}

# The binding mode is the one with the worst path through the buffer
proc binding {name} {
  set best ""
  dict for {mode row} $::buffers($name) {
    set slack [dict get $row slack]
    if {![string is double -strict $slack]} {
      continue
    }
    if {$best eq "" || $slack < [dict get $::buffers($name) $best slack]} {
      set best $mode
    }
  }
  return $best
}

proc served {row} {
  if {![string is double -strict [dict get $row slack]]} {
    return "on no timed path"
  }
  set kind "[dict get $row start_kind] -> [dict get $row end_kind]"
  if {[dict get $row start_clock] ne [dict get $row end_clock]} {
    append kind " (crossing)"
  }
  return $kind
}

proc places_of {row} {
  set places {}
  if {[dict get $row edge_um] <= $::near_um} {
    lappend places edge
  }
  if {[dict get $row sram_um] <= $::near_um} {
    lappend places sram
  }
  return [expr {[llength $places] ? $places : "inside"}]
}

proc count {arrayName key {amount 1}} {
  upvar $arrayName counts
  if {![info exists counts($key)]} {
    set counts($key) 0
  }
  incr counts($key) $amount
}

set untimed 0
set area 0.0
foreach name $names {
  set mode [binding $name]
  set any [dict get $buffers($name) [lindex $modes 0]]
  if {$mode eq ""} {
    set row $any
    incr untimed
  } else {
    set row [dict get $buffers($name) $mode]
    count binding_count [list [served $row] $mode]
  }
  set kind [served $row]
  count kind_count $kind
  foreach place [places_of $row] {
    count place_count [list $kind $place]
  }
  set area [expr {$area + [dict get $row area_um2]}]
  dict set kind_ends $kind [dict get $row end] 1
  if {[string is double -strict [dict get $row slack]]} {
    if {![info exists kind_worst($kind)] || [dict get $row slack] < $kind_worst($kind)} {
      set kind_worst($kind) [dict get $row slack]
    }
  }
  count drive_count [dict get $row drives]
  count unit_count [dict get $row end_unit]
  count unit_kind_count [list [dict get $row end_unit] $kind]
  dict set unit_ends [dict get $row end_unit] [dict get $row end] 1
  count cell_count [dict get $row cell]
}

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

set out [open $out_file w]
set figures {}

proc rule {title} {
  puts $::out ""
  puts $::out $title
  puts $::out [string repeat - [string length $title]]
}

proc by_count {arrayName} {
  upvar $arrayName counts
  set pairs {}
  foreach key [array names counts] {
    lappend pairs [list $key $counts($key)]
  }
  return [lsort -integer -decreasing -index 1 [lsort -index 0 $pairs]]
}

puts $out "Worst paths and hold buffers of cmt, from the final layout"

rule "1 Setup at SS in $setup_mode: the five worst endpoints"
lassign [read_section setup_SS_$setup_mode.txt] lines section_figures
puts $out [join $lines \n]
lappend figures {*}$section_figures

set index 0
foreach mode $modes {
  rule "2.[incr index] Hold at FF in $mode: the worst path"
  lassign [read_section hold_FF_$mode.txt] lines section_figures
  puts $out [join $lines \n]
  lappend figures {*}$section_figures
}

rule "3 Hold buffers"
puts $out [format "%d hold buffers of %.1f um2. Each is counted under the worst hold path through it" \
  [llength $names] $area]
puts $out "at FF, in the mode where that path is worse (the first mode on a tie), and the mode columns"
puts $out "count it there. It counts at the core's edge or by an SRAM when it stands within $near_um um"
puts $out "of it, and can count at both."

puts $out "\n3.1 By the path served\n"
puts $out [format "%-40s %7s %9s %9s %6s %6s %6s %6s %6s" "start -> end" buffers endpoints "worst ps" \
  {*}$modes edge SRAM other]
foreach pair [by_count kind_count] {
  lassign $pair kind total
  set by_mode {}
  foreach mode $modes {
    lappend by_mode [expr {[info exists binding_count([list $kind $mode])] ? $binding_count([list $kind $mode]) : 0}]
  }
  set places {}
  foreach place {edge sram inside} {
    lappend places [expr {[info exists place_count([list $kind $place])] ? $place_count([list $kind $place]) : 0}]
  }
  set worst [expr {[info exists kind_worst($kind)] ? [format %.1f $kind_worst($kind)] : "-"}]
  puts $out [format "%-40s %7d %9d %9s %6d %6d %6d %6d %6d" $kind $total [dict size [dict get $kind_ends $kind]] \
    $worst {*}$by_mode {*}$places]
}

puts $out "\n3.2 By the pins driven, through chains of hold buffers\n"
puts $out [format "%-40s %7s" "pins driven" buffers]
foreach pair [by_count drive_count] {
  puts $out [format "%-40s %7d" {*}$pair]
}

puts $out "\n3.3 By the unit of the endpoint\n"
puts $out [format "%-24s %7s %9s  %s" unit buffers endpoints "most on"]
foreach pair [by_count unit_count] {
  lassign $pair unit total
  set most ""
  foreach key [array names unit_kind_count [list $unit *]] {
    if {$most eq "" || $unit_kind_count($key) > $unit_kind_count($most)} {
      set most $key
    }
  }
  puts $out [format "%-24s %7d %9d  %s (%d)" $unit $total [dict size [dict get $unit_ends $unit]] \
    [lindex $most 1] $unit_kind_count($most)]
}

puts $out "\n3.4 By cell\n"
puts $out [format "%-40s %7s" cell buffers]
foreach pair [by_count cell_count] {
  puts $out [format "%-40s %7d" {*}$pair]
}

lappend figures "FIGURE hold_buffers [llength $names]"
lappend figures [format "FIGURE hold_buffer_area_um2 %.1f" $area]
lappend figures "FIGURE hold_buffers_untimed $untimed"
puts $out ""
puts $out [join $figures \n]
close $out

foreach figure $figures {
  puts $figure
}
if {$untimed > 0} {
  puts "note: $untimed hold buffers lie on no timed path in any mode"
}
puts "report written to $out_file"

# ------------------------------------------------------------------------------
#  Targets of the census
# ------------------------------------------------------------------------------

# HOLD_LIMITS holds the most buffers allowed for a path served, and "all"
if {[info exists ::env(HOLD_LIMITS)] && $::env(HOLD_LIMITS) ne ""} {
  set over 0
  foreach {kind limit} $::env(HOLD_LIMITS) {
    if {$kind eq "all"} {
      set total [llength $names]
    } elseif {[info exists kind_count($kind)]} {
      set total $kind_count($kind)
    } else {
      set total 0
    }
    set verdict [expr {$total <= $limit ? "PASS" : "FAIL"}]
    puts [format "%s  %-28s %6d hold buffers, target at most %d" $verdict $kind $total $limit]
    incr over [expr {$total > $limit}]
  }
  if {$over > 0} {
    fail "$over hold-buffer counts above their target"
  }
}
