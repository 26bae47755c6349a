# ==============================================================================
#  pdn.tcl                         rails, M8 and M9 straps, macro vias
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set pdn_block [ord::get_db_block]
set pdn_dbu   [$pdn_block getDbUnitsPerMicron]
set pdn_core  [$pdn_block getCoreArea]
set core_left  [expr {[$pdn_core xMin] / double($pdn_dbu)}]
set core_right [expr {[$pdn_core xMax] / double($pdn_dbu)}]
set core_low   [expr {[$pdn_core yMin] / double($pdn_dbu)}]
set core_high  [expr {[$pdn_core yMax] / double($pdn_dbu)}]

# ------------------------------------------------------------------------------
#  Strap sizes
# ------------------------------------------------------------------------------

# Pitch per net, from the static drop estimate of the rails between straps
set strap_width   1.6
set strap_pitch   40.0
set pair_distance 4.4
set strap_clear   6.0

# ------------------------------------------------------------------------------
#  M9 positions from the floorplan
# ------------------------------------------------------------------------------

set pdn_macros {}
foreach inst [$pdn_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend pdn_macros [list $inst \
      [expr {[$box xMin] / double($pdn_dbu)}] [expr {[$box yMin] / double($pdn_dbu)}] \
      [expr {[$box xMax] / double($pdn_dbu)}] [expr {[$box yMax] / double($pdn_dbu)}]]
  }
}

# A pair over every narrow SRAM, and one in every gap between two macros side by side
set pair_centers {}
foreach macro $pdn_macros {
  lassign $macro inst x0 y0 x1 y1
  if {$x1 - $x0 < $strap_pitch / 2} {
    lappend pair_centers [expr {($x0 + $x1) / 2}]
  }
  set neighbour_x {}
  foreach other $pdn_macros {
    lassign $other other_inst ox0 oy0 ox1 oy1
    if {$ox0 >= $x1 && $oy0 < $y1 && $oy1 > $y0} {
      if {$neighbour_x eq "" || $ox0 < $neighbour_x} {
        set neighbour_x $ox0
      }
    }
  }
  if {$neighbour_x ne ""} {
    lappend pair_centers [expr {($x1 + $neighbour_x) / 2}]
  }
}

set straps {}
foreach center [lsort -real -unique $pair_centers] {
  lappend straps [list [expr {$center - $pair_distance / 2}] VDD]
  lappend straps [list [expr {$center + $pair_distance / 2}] VSS]
}

# Even mesh elsewhere, VSS half a pitch from VDD
proc strap_is_clear {straps x clear} {
  foreach strap $straps {
    if {abs([lindex $strap 0] - $x) < $clear} {
      return 0
    }
  }
  return 1
}

set placed $straps
for {set x [expr {$core_left + $strap_pitch / 4}]} {$x < $core_right - $strap_width} \
    {set x [expr {$x + $strap_pitch / 2}]} {
  set net [expr {round(($x - $core_left) / ($strap_pitch / 2) - 0.5) % 2 ? "VSS" : "VDD"}]
  if {[strap_is_clear $placed $x $strap_clear]} {
    lappend placed [list $x $net]
  }
}

# Every macro must be crossed by both nets to reach its M4 supply pins
foreach macro $pdn_macros {
  lassign $macro inst x0 y0 x1 y1
  foreach net {VDD VSS} {
    set crossed 0
    foreach strap $placed {
      lassign $strap x strap_net
      if {$strap_net eq $net && $x - $strap_width / 2 > $x0 && $x + $strap_width / 2 < $x1} {
        set crossed 1
      }
    }
    set center [expr {($x0 + $x1) / 2}]
    for {set step 0} {!$crossed && $step < $x1 - $x0} {set step [expr {$step + 0.5}]} {
      foreach x [list [expr {$center + $step}] [expr {$center - $step}]] {
        if {!$crossed && $x - $strap_width > $x0 && $x + $strap_width < $x1 \
            && [strap_is_clear $placed $x $strap_clear]} {
          lappend placed [list $x $net]
          set crossed 1
        }
      }
    }
    if {!$crossed} {
      error "[$inst getName] has no room for a $net strap"
    }
  }
}

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set far_pitch [expr {2 * ($core_right - $core_left)}]
foreach strap [lsort -real -index 0 $placed] {
  lassign $strap x net
  add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $far_pitch -spacing 1.0 \
    -offset [expr {$x - $core_left}] -number_of_straps 1 -nets $net
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
#  SRAM supply pins
# ------------------------------------------------------------------------------

# M8 runs along the rails and would cut a row off the M9 stacks, so it stays over the SRAMs
set sram_strap_pitch 12.0
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x256 fakeregfile_128x64} -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid sram -layer M8 -width $strap_width -pitch $sram_strap_pitch \
  -offset 2.0 -spacing [expr {$sram_strap_pitch / 2 - $strap_width}]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
