# ==============================================================================
#  margin_correlation.tcl          setup margin by stage against extraction
# ==============================================================================

# tclsh checks/margin_correlation.tcl MARGINS EXTRACTED STAGE=SLACKS ...
# MARGINS is the flow's margin file, with [setup_margin STAGE] in ps. The
# target binds the last stage, global routing.

lassign $argv margin_file extracted_file
set stages [lrange $argv 2 end]

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

proc read_slacks {path} {
  if {![file readable $path]} {
    fail "cannot run: no endpoint slacks $path"
  }
  set slacks [dict create]
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      fail "cannot run: unread line in $path: $line"
    }
    dict set slacks {*}$line
  }
  close $stream
  if {[dict size $slacks] == 0} {
    fail "cannot run: $path holds no endpoint"
  }
  return $slacks
}

if {![file readable $margin_file] || [catch {source $margin_file} message]} {
  fail "cannot run: no margins from $margin_file"
}
if {[llength $stages] == 0} {
  fail "cannot run: no stage given"
}
set extracted [read_slacks $extracted_file]

# ------------------------------------------------------------------------------
#  Each stage: loss of slack to extraction, and escapes past its margin
# ------------------------------------------------------------------------------

puts [format "%-13s %9s %9s %10s %11s %8s  %s" stage endpoints unmatched "margin ps" "worst loss" escapes \
        "endpoint of the worst loss"]
set figures {}
foreach item $stages {
  lassign [split $item =] stage path
  if {[catch {setup_margin $stage} margin] || ![string is double -strict $margin]} {
    fail "cannot run: $margin_file gives no setup margin for $stage"
  }
  set slacks [read_slacks $path]
  set worst -1e9
  set worst_endpoint "-"
  set unmatched 0
  set escapes {}
  dict for {endpoint slack} $slacks {
    if {![dict exists $extracted $endpoint]} {
      incr unmatched
      continue
    }
    set final [dict get $extracted $endpoint]
    if {$slack - $final > $worst} {
      set worst [expr {$slack - $final}]
      set worst_endpoint $endpoint
    }
    if {$slack >= $margin && $final < 0} {
      lappend escapes [list $endpoint $slack $final]
    }
  }
  if {$unmatched == [dict size $slacks]} {
    fail "cannot run: no endpoint of stage $stage is in $extracted_file"
  }
  puts [format "%-13s %9d %9d %10.1f %8.1f ps %8d  %s" $stage [dict size $slacks] $unmatched $margin \
          $worst [llength $escapes] $worst_endpoint]
  foreach escape [lrange [lsort -real -index 2 $escapes] 0 9] {
    puts [format "  escape %-56s %8.1f ps at %s, %8.1f ps extracted" [lindex $escape 0] \
            [lindex $escape 1] $stage [lindex $escape 2]]
  }
  lappend figures [format "FIGURE margin_loss_%s_ps %.1f" $stage $worst]
}

# ------------------------------------------------------------------------------
#  Target at the last stage
# ------------------------------------------------------------------------------

foreach figure $figures {
  puts $figure
}
puts "FIGURE margin_escapes [llength $escapes]"
if {[llength $escapes] > 0} {
  fail "[llength $escapes] endpoints that meet the $margin ps margin at $stage fail setup after extraction"
}
puts "PASS  every endpoint that meets the $margin ps margin at $stage meets setup after extraction"
