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

# ------------------------------------------------------------------------------
#  Strap sizes
# ------------------------------------------------------------------------------

# 10 um per net holds the block's drop within its 1% share. At 20 um the
# rails under the clock tree's root buffers dropped 1.05% on VDD, and at
# 40 um, the pitch first planned, 2.8% between straps.
# The grid generator drops a strap less than 4.4 um from its neighbour.
set strap_width   1.6
set strap_pitch   10.0
set pair_distance 4.4
set strap_clear   6.0

# An SRAM draws its current at its centre, so four narrow straps cross each
# SRAM there. At a 1.9 um pitch the grid generator dropped every second one.
# Channel straps keep edge_inset from the macro edge, clear of the halo.
# The grid generator leaves out a 1.6 um strap that stands 2.8 um from
# another, so channel straps keep strap_gap from every strap.
set narrow_width  0.96
set narrow_pitch  2.0
set split_gap     16.0
set edge_inset    1.8
set strap_gap     3.4
set edge_shift    3.0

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

proc strap_is_clear {straps x clear} {
  foreach strap $straps {
    if {abs([lindex $strap 0] - $x) < $clear} {
      return 0
    }
  }
  return 1
}

# Narrow straps over every SRAM's centre, and straps in every channel between
# two macros side by side. Rows that start at a macro edge with no macro near
# across get a pair at that edge, since the straps over the macro feed no rail
# there.
set gap_limit 26.0
set pairs {}
foreach macro $pdn_macros {
  lassign $macro inst x0 y0 x1 y1
  lappend pairs [list [expr {($x0 + $x1) / 2}] 0 draw]
  foreach side {1 -1} {
    set edge [expr {$side > 0 ? $x1 : $x0}]
    set neighbour ""
    foreach other $pdn_macros {
      lassign $other other_inst ox0 oy0 ox1 oy1
      set facing [expr {$side > 0 ? $ox0 : $ox1}]
      if {$oy0 < $y1 && $oy1 > $y0 && $side * ($facing - $edge) >= 0} {
        if {$neighbour eq "" || abs($facing - $edge) < abs($neighbour - $edge)} {
          set neighbour $facing
        }
      }
    }
    set core_edge [expr {$side > 0 ? $core_right : $core_left}]
    if {$neighbour ne "" && abs($neighbour - $edge) < $gap_limit} {
      set gap [expr {$neighbour - $edge}]
      if {$side > 0} {
        lappend pairs [list $edge 0 channel $gap]
      }
    } elseif {abs($core_edge - $edge) > $strap_clear} {
      lappend pairs [list [expr {$edge + $side * ($pair_distance / 2 + $strap_width)}] $side pair]
    }
  }
}

# SRAM straps come first, then channel straps where they keep strap_gap
# from those. Edge pairs come last and give way outward by up to
# edge_shift, or are left out where a channel strap is near.
set pairs [lsort -real -index 0 [lsort -unique $pairs]]
set ordered [concat [lsearch -all -inline -index 2 -exact $pairs draw] \
                    [lsearch -all -inline -index 2 -exact $pairs channel] \
                    [lsearch -all -inline -index 1 -not -exact $pairs 0]]
set straps {}
foreach pair $ordered {
  lassign $pair center side kind gap
  # Rails end at both macro edges of a channel, so each edge gets a strap
  # of one net at edge_inset and of the other a pair distance further in.
  # A wide channel also gets a VSS strap in its middle.
  if {$kind eq "channel"} {
    if {$gap > $split_gap} {
      set offsets [list $edge_inset [expr {$edge_inset + $pair_distance}] [expr {$gap / 2}] \
                     [expr {$gap - $edge_inset - $pair_distance}] [expr {$gap - $edge_inset}]]
      set nets {VSS VDD VSS VDD VSS}
    } else {
      set offsets [list $edge_inset [expr {$edge_inset + $pair_distance}] \
                     [expr {$gap - $edge_inset - $pair_distance}] [expr {$gap - $edge_inset}]]
      set nets {VDD VSS VDD VSS}
    }
    foreach offset $offsets net $nets {
      set x [expr {$center + $offset}]
      if {[strap_is_clear $straps $x $strap_gap]} {
        lappend straps [list $x $net $strap_width]
      }
    }
    continue
  }
  if {$kind eq "draw"} {
    foreach offset {-1.5 -0.5 0.5 1.5} net {VSS VDD VSS VDD} {
      lappend straps [list [expr {$center + $offset * $narrow_pitch}] $net $narrow_width]
    }
    continue
  }
  set step  [expr {$side * 0.1}]
  set shift 0.0
  while {$side != 0 && !([strap_is_clear $straps [expr {$center - $pair_distance / 2}] $pair_distance] \
         && [strap_is_clear $straps [expr {$center + $pair_distance / 2}] $pair_distance])} {
    set center [expr {$center + $step}]
    set shift  [expr {$shift + 0.1}]
  }
  if {$shift > $edge_shift} {
    continue
  }
  lappend straps [list [expr {$center - $pair_distance / 2}] VDD $strap_width]
  lappend straps [list [expr {$center + $pair_distance / 2}] VSS $strap_width]
}

# Pairs fill every gap wider than a pitch, so both nets keep the same pitch.
# Filling each net on its own left the second net a third fewer straps.
set placed $straps
set edges [list [expr {$core_left - $strap_pitch / 2}] [expr {$core_right + $strap_pitch / 2}]]
foreach strap $straps {
  lappend edges [lindex $strap 0]
}
set edges [lsort -real $edges]
foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
  set count [expr {int(ceil(($high - $low) / $strap_pitch)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set center [expr {$low + $index * ($high - $low) / ($count + 1)}]
    foreach offset {-0.5 0.5} net {VDD VSS} {
      set x [expr {$center + $offset * $pair_distance}]
      if {$x > $core_left + $strap_width && $x < $core_right - $strap_width} {
        lappend placed [list $x $net $strap_width]
      }
    }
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
          lappend placed [list $x $net $strap_width]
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
  lassign $strap x net width
  add_pdn_stripe -grid core -layer M9 -width $width -pitch $far_pitch \
    -offset [expr {$x - $core_left}] -number_of_straps 1 -nets $net
}

# Stacks take the 0.114 um cut pitch that M8 to M9 needs, which also clears
# the V6 spacing that 0.078 um would keep
add_pdn_connect -grid core -layers {M1 M2}
# M7 allows no shape wider than 0.64 um across its direction, so the stacks
# keep M7 at its minimum width under the 1.6 um straps (PDN_STACK_ARGS)
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 {*}$::env(PDN_STACK_ARGS)

# ------------------------------------------------------------------------------
#  SRAM supply pins
# ------------------------------------------------------------------------------

# M8 runs along the rails and would cut a row off the M9 stacks, so the
# SRAM grid has stacks from the M4 pins to M9 and no M8 straps
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram7_64x256} -halo {1.0 0.5 1.0 0.5}
# Four columns keep each M7 pad of these stacks under the 0.64 um width
# limit, and the M5 pad off an even multiple of the M5 width (five would not)
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4

# ------------------------------------------------------------------------------
#  Payload SRAM mesh
# ------------------------------------------------------------------------------

# A stack from a narrow M4 pin to M9 holds a single V5 cut, and the payload
# SRAMs draw the most current per area. Each gets its own M5 and M6 mesh:
# V4 cuts at every crossing of an M5 strap with its M4 pins, V5 arrays at
# every M5 and M6 crossing, and stacks from M6 to the M9 straps above.
# M5 stays clear of the pin edge, where the router reaches the SRAM's pins.
set mesh_m5_width  0.12
set mesh_m5_pitch  1.2
set mesh_m6_width  0.288
set mesh_m6_pitch  1.536
set mesh_pin_clear 1.0
set mesh_far_clear 0.3
set mesh_cell      fakeregfile_128x64

# One grid serves every payload SRAM, so all must face the same way
set mesh_orients {}
foreach macro $pdn_macros {
  lassign $macro inst x0 y0 x1 y1
  if {[[$inst getMaster] getName] eq $mesh_cell} {
    lappend mesh_orients [$inst getOrient]
    set mesh_width  [expr {$x1 - $x0}]
    set mesh_height [expr {$y1 - $y0}]
  }
}
if {[llength [lsort -unique $mesh_orients]] != 1} {
  error "payload SRAMs do not share one orientation: $mesh_orients"
}

# Pins lie on the west edge as drawn and on the east edge when mirrored
set mirrored [expr {[lindex $mesh_orients 0] in {MY R180}}]
set m5_first [expr {$mirrored ? $mesh_far_clear : $mesh_pin_clear}]
set m5_span  [expr {$mesh_width - $mesh_pin_clear - $mesh_far_clear}]
set m5_pairs [expr {int(floor(($m5_span - $mesh_m5_pitch / 2 - $mesh_m5_width) / $mesh_m5_pitch)) + 1}]
set m6_pairs [expr {int(floor(($mesh_height - $mesh_m6_pitch / 2 - $mesh_m6_width) / $mesh_m6_pitch)) + 1}]

define_pdn_grid -name payload -voltage_domains CORE -macro -cells $mesh_cell -halo {1.0 0.5 1.0 0.5}
add_pdn_stripe -grid payload -layer M5 -width $mesh_m5_width -pitch $mesh_m5_pitch \
  -spacing [expr {$mesh_m5_pitch / 2 - $mesh_m5_width}] -offset $m5_first -number_of_straps $m5_pairs
add_pdn_stripe -grid payload -layer M6 -width $mesh_m6_width -pitch $mesh_m6_pitch \
  -spacing [expr {$mesh_m6_pitch / 2 - $mesh_m6_width}] -offset 0.2 -number_of_straps $m6_pairs
add_pdn_connect -grid payload -layers {M4 M5}
add_pdn_connect -grid payload -layers {M5 M6}
add_pdn_connect -grid payload -layers {M6 M9} -cut_pitch 0.114 -max_columns 4 -dont_use_vias {.*wide.*}

pdngen

# Every planned M9 strap must have been built
set built {}
foreach net_name {VDD VSS} {
  foreach swire [[$pdn_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend built [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $pdn_dbu}] $net_name]
      }
    }
  }
}
foreach strap $placed {
  lassign $strap x net
  set found 0
  foreach shape $built {
    if {[lindex $shape 1] eq $net && abs([lindex $shape 0] - $x) < 0.01} {
      set found 1
    }
  }
  if {!$found} {
    error [format "the %s strap planned at x = %.3f um was not built" $net $x]
  }
}

# The platform gives M8 and M9 no resistance, which stops the drop analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

foreach net {VDD VSS} {
  check_power_grid -net $net
}
