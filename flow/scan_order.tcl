# ==============================================================================
#  scan_order.tcl                  scan chain order by clock leaf, after the tree
# ==============================================================================

# Uses scan_center, scan_order_nearest from scan.tcl

# ------------------------------------------------------------------------------
#  Chain order by clock leaf, once the tree stands
# ------------------------------------------------------------------------------

# A hop between two flops of one leaf net sees only the leaf's own wire
# skew, while a hop between leaves sees the difference of their insertion
# delays, which the hold repair pays for in buffers. Each chain keeps its
# flops, its ports and its last flop (kept off synchronizer first stages by
# the stitch above); inside it the flops are visited leaf by leaf, leaves in
# nearest order from the scan input, and flops in nearest order inside a
# leaf. Returns the number of hops between leaves.
proc scan_read_chains {chain_file} {
  set chains {}
  set file [open $chain_file]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> chain clock length]} {
      set current $chain
      dict set chains $chain [dict create clock $clock flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      dict set chains $current flops [concat [dict get $chains $current flops] [list $name]]
    }
  }
  close $file
  return $chains
}

proc scan_order_by_leaf {block flops start_x start_y} {
  set last [lindex $flops end]
  array set leaf_of {}
  set leaves {}
  foreach name [lrange $flops 0 end-1] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan flop $name is not in the block"
    }
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend leaves $leaf [concat [list $name] [scan_center $inst]]
  }
  set order {}
  set x $start_x
  set y $start_y
  while {[dict size $leaves] > 0} {
    # the leaf with the flop nearest to where the chain stands
    set best_leaf ""
    set best_distance -1
    dict for {leaf members} $leaves {
      foreach item $members {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_leaf $leaf
          set best_distance $distance
        }
      }
    }
    set members [dict get $leaves $best_leaf]
    dict unset leaves $best_leaf
    foreach name [scan_order_nearest $members $x $y] {
      lappend order $name
    }
    set inst [$block findInst [lindex $order end]]
    lassign [scan_center $inst] x y
  }
  lappend order $last
  return $order
}

proc scan_leaf_hops {block order} {
  set hops 0
  set previous ""
  foreach name $order {
    set leaf [[[[$block findInst $name] findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} {
      incr hops
    }
    set previous $leaf
  }
  return $hops
}

proc scan_restitch_by_leaf {chain_in chain_out} {
  set block [ord::get_db_block]
  set chains [scan_read_chains $chain_in]
  set before 0
  set after 0
  set old_nets {}
  set file [open $chain_out w]
  puts $file "# chain clock length scan_in scan_out, then the flops from scan_in on"
  dict for {chain entry} $chains {
    set flops [dict get $entry flops]
    incr before [scan_leaf_hops $block $flops]
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    set order [scan_order_by_leaf $block $flops [$box xMin] [$box yMin]]
    if {[lsort $order] ne [lsort $flops]} {
      error "chain $chain: the new order does not hold the same flops"
    }
    incr after [scan_leaf_hops $block $order]
    # SI pins only: every QN net keeps its driver and its functional loads,
    # and the last flop, which stays last, still drives the scan output
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach name $order {
      set inst [$block findInst $name]
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    puts $file "chain $chain [dict get $entry clock] [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach name $order {
      puts $file "  $name"
    }
  }
  close $file

  # Buffers that the placement's repair put on a hop and that now drive nothing
  set removed 0
  foreach net [lsort -unique $old_nets] {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^BUF} [[$driver getMaster] getName]]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts "Scan: hops between clock leaves $before before, $after after the new order, $removed unloaded buffers removed"
}
