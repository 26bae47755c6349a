# ==============================================================================
#  utilization.tcl                 cells, taps and macros over the core
# ==============================================================================

source $::env(CHECKS_DIR)/layout.tcl
check_env {DEF_FILE}
read_layout $::env(DEF_FILE)

# ------------------------------------------------------------------------------
#  Areas
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  check_fail "cannot run: $::env(DEF_FILE) has no core rows"
}

# Taps count as cells, fill and decap do not
array set area {cells 0.0 taps 0.0 macros 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[regexp {^TAPCELL} $name]} {
    set area(taps) [expr {$area(taps) + $size}]
  } elseif {[physical_only $name]} {
    continue
  } elseif {[$master isBlock]} {
    set area(macros) [expr {$area(macros) + $size}]
  } else {
    set area(cells) [expr {$area(cells) + $size}]
  }
}

set units [$block getDbUnitsPerMicron]
set square [expr {double($units) * $units}]
set used [expr {$area(cells) + $area(taps) + $area(macros)}]
set utilization [expr {100.0 * $used / $core_area}]

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

puts "layout $::env(DEF_FILE)"
puts [format "%-28s %12.1f um2" "core" [expr {$core_area / $square}]]
foreach key {cells taps macros} {
  puts [format "%-28s %12.1f um2" "  $key" [expr {$area($key) / $square}]]
}
puts [format "FIGURE utilization_pct %.2f" $utilization]

# The plan holds only the floorplan to its starting utilization
if {[info exists ::env(PLAN_PCT)] && $::env(PLAN_PCT) ne ""} {
  set distance [expr {abs($utilization - $::env(PLAN_PCT))}]
  if {$distance > $::env(TOLERANCE_PCT)} {
    check_fail [format "utilization %.2f%% is not within %s of the planned %s%%" \
                  $utilization $::env(TOLERANCE_PCT) $::env(PLAN_PCT)]
  }
  puts [format "PASS  utilization %.2f%% within %s of the planned %s%%" \
          $utilization $::env(TOLERANCE_PCT) $::env(PLAN_PCT)]
}
