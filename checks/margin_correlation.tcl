# ==============================================================================
#  margin_correlation.tcl          setup margin by stage against extraction
# ==============================================================================

# tclsh checks/margin_correlation.tcl MARGINS EXTRACTED STAGE=SLACKS ...
# MARGINS is the flow's margin file, with [correlation_margin STAGE] in ps.

lassign $argv margin_file extracted_file
set stages [lrange $argv 2 end]

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

# Lines of NAME SLACK, and after extraction NAME SLACK CLASS for the
# endpoints under the rule's bound, CLASS being logic, hold or wire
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
    if {[llength $line] < 2 || [llength $line] > 3 || ![string is double -strict [lindex $line 1]]
        || ([llength $line] == 3 && [lindex $line 2] ni {logic hold wire})} {
      fail "cannot run: unread line in $path: $line"
    }
    dict set slacks [lindex $line 0] [lindex $line 1]
    if {[llength $line] == 3} {
      dict set ::classes [lindex $line 0] [lindex $line 2]
    }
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
set classes [dict create]
set extracted [read_slacks $extracted_file]

# ------------------------------------------------------------------------------
#  Each stage: loss of slack to extraction, and escapes past its margin
# ------------------------------------------------------------------------------

# The rule of specification 10.2: global routing takes the worst loss of any
# endpoint. The earlier stages take the RULE_PERCENTILE of the losses of the
# endpoints left with less than NEAR_PS after extraction whose worst path
# holds logic and no hold buffer. Paths of buffers and wire alone, and paths
# with hold buffers, lose the port and hold buffers of later stages, which no
# repair of these stages can act on and whose hold repair keeps its own
# setup margin. The rule has settled when each stage's loss by it lies within
# the tolerance of the margin the run used.
set near_ps 200.0
set rule_percentile 98.0

# Nearest rank: the smallest loss that at least PERCENT of the list reach
proc percentile {values percent} {
  set sorted [lsort -real $values]
  set rank [expr {max(1, int(ceil($percent / 100.0 * [llength $sorted])))}]
  return [lindex $sorted [expr {$rank - 1}]]
}
proc tolerance {margin} {
  return [expr {max(10.0, 0.1 * $margin)}]
}

puts "Rule: global routing the worst loss of any endpoint; the earlier stages the ${rule_percentile}th percentile\
  of the losses of the endpoints under $near_ps ps after extraction whose path holds logic and no hold buffer"
puts [format "%-13s %9s %9s %10s %11s %11s %9s %8s %8s  %s" stage endpoints unmatched "margin ps" "worst loss" \
        "rule loss" "counted" settled escapes "endpoint of the worst loss, of the rule loss"]
set figures {}
set all_escapes {}
set unsettled {}
foreach item $stages {
  lassign [split $item =] stage path
  if {[catch {correlation_margin $stage} margin] || ![string is double -strict $margin]} {
    fail "cannot run: $margin_file gives no setup margin for $stage"
  }
  set slacks [read_slacks $path]
  set worst -1e9
  set worst_endpoint "-"
  set rule_losses {}
  set rule_endpoints [dict create]
  set unmatched 0
  set escapes {}
  dict for {endpoint slack} $slacks {
    if {![dict exists $extracted $endpoint]} {
      incr unmatched
      continue
    }
    set final [dict get $extracted $endpoint]
    set loss [expr {$slack - $final}]
    if {$loss > $worst} {
      set worst $loss
      set worst_endpoint $endpoint
    }
    if {$stage eq "global_route"} {
      set counted 1
    } elseif {$final < $near_ps} {
      if {![dict exists $classes $endpoint]} {
        fail "cannot run: endpoint $endpoint under $near_ps ps has no path class in $extracted_file"
      }
      set counted [expr {[dict get $classes $endpoint] eq "logic"}]
    } else {
      set counted 0
    }
    if {$counted} {
      lappend rule_losses $loss
      dict set rule_endpoints $loss $endpoint
    }
    if {$slack >= $margin && $final < 0} {
      lappend escapes [list $endpoint $slack $final]
    }
  }
  if {$unmatched == [dict size $slacks]} {
    fail "cannot run: no endpoint of stage $stage is in $extracted_file"
  }
  if {[llength $rule_losses] == 0} {
    fail "cannot run: no endpoint of stage $stage with logic is left under $near_ps ps after extraction"
  }
  if {$stage eq "global_route"} {
    set rule_loss [tcl::mathfunc::max {*}$rule_losses]
  } else {
    set rule_loss [percentile $rule_losses $rule_percentile]
  }
  set rule_endpoint [dict get $rule_endpoints $rule_loss]
  set settled [expr {abs($rule_loss - $margin) <= [tolerance $margin] ? "yes" : "no"}]
  if {$settled eq "no"} {
    lappend unsettled $stage
  }
  puts [format "%-13s %9d %9d %10.1f %8.1f ps %8.1f ps %9d %8s %8d  %s" $stage [dict size $slacks] $unmatched \
          $margin $worst $rule_loss [llength $rule_losses] $settled [llength $escapes] "$worst_endpoint, $rule_endpoint"]
  foreach escape [lrange [lsort -real -index 2 $escapes] 0 9] {
    puts [format "  escape %-56s %8.1f ps at %s, %8.1f ps extracted" [lindex $escape 0] \
            [lindex $escape 1] $stage [lindex $escape 2]]
  }
  lappend figures [format "FIGURE margin_loss_%s_ps %.1f" $stage $worst]
  lappend figures [format "FIGURE margin_rule_loss_%s_ps %.1f" $stage $rule_loss]
  lappend all_escapes {*}$escapes
}

# ------------------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------------------

foreach figure $figures {
  puts $figure
}
puts "FIGURE margin_escapes [llength $all_escapes]"
set failures {}
if {[llength $all_escapes] > 0} {
  lappend failures "[llength $all_escapes] endpoints that meet their stage's margin fail setup after extraction"
}
if {[llength $unsettled] > 0} {
  lappend failures "the rule's losses of [join $unsettled {, }] lie outside the tolerance of their margins"
}
if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "PASS  no endpoint that meets its stage's margin fails setup after extraction, and the margins are settled"
