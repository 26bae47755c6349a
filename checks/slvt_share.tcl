# ==============================================================================
#  slvt_share.tcl                  SLVT share of a layout's instances
# ==============================================================================

source $::env(CHECKS_DIR)/layout.tcl
check_env {DEF_FILE LIMIT_PCT}
read_layout $::env(DEF_FILE)

# ------------------------------------------------------------------------------
#  Count by flavour
# ------------------------------------------------------------------------------

array set count {LVT 0 RVT 0 SLVT 0 macro 0 other 0 left_out 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[physical_only $name]} {
    incr count(left_out)
  } elseif {[$master isBlock]} {
    incr count(macro)
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr count([dict get {L LVT R RVT SL SLVT} $flavour])
  } else {
    incr count(other)
  }
}

set total [expr {$count(LVT) + $count(RVT) + $count(SLVT) + $count(macro) + $count(other)}]
if {$total == 0} {
  check_fail "cannot run: $::env(DEF_FILE) has no instances"
}
set share [expr {100.0 * $count(SLVT) / $total}]

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

puts "layout $::env(DEF_FILE)"
puts [format "%-28s %8d" "instances" $total]
foreach key {LVT RVT SLVT macro other} {
  puts [format "%-28s %8d" "  $key" $count($key)]
}
puts [format "%-28s %8d" "fill, taps and decap" $count(left_out)]
puts [format "FIGURE slvt_share_pct %.2f" $share]

if {$share > $::env(LIMIT_PCT)} {
  check_fail [format "SLVT share %.2f%% above the limit of %s%%" $share $::env(LIMIT_PCT)]
}
puts [format "PASS  SLVT share %.2f%% within %s%%" $share $::env(LIMIT_PCT)]
