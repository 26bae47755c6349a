# ==============================================================================
#  scan.tcl                        scan flop swap and chain stitching
# ==============================================================================

# Scan twin of a functional flop, same drive and threshold flavour
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    return "SDFHx${drive}_ASAP7_75t_${flavour}"
  }
  return ""
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# ------------------------------------------------------------------------------
#  Flop swap
# ------------------------------------------------------------------------------

proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_port_net $block scan_en]
  set swapped 0
  set left {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQx4} $name]} {
      lappend left [$inst getName]
      continue
    }
    set twin [scan_twin $name]
    if {$twin eq ""} {
      continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "scan flop $twin is not in the libraries"
    }
    # The scan flop has more pins, so the instance is rebuilt around the same nets
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set replacement [odb::dbInst_create $block $master "${name}_scan"]
    odb::dbInst_destroy $inst
    $replacement rename $name
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$replacement findITerm $pin] connect $net
      }
    }
    [$replacement findITerm SE] connect $enable
    incr swapped
  }
  # The only scan flops of the kit have QN, so a Q flop cannot be swapped in place
  if {[llength $left] > 0} {
    error "[llength $left] DFFHQx4 flops have no scan twin, first [lindex $left 0]"
  }
  return $swapped
}

# ------------------------------------------------------------------------------
#  Clock domain of a flop
# ------------------------------------------------------------------------------

# Walks back from a clock pin through buffers, inverters and clock gates to the port
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flop whose data comes straight from a flop of the other clock
proc scan_first_stage {inst domain_of} {
  upvar $domain_of domain
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set name [$driver getName]
    if {[info exists domain($name)]} {
      return [expr {$domain($name) ne $domain([$inst getName])}]
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# ------------------------------------------------------------------------------
#  Chain stitching by location
# ------------------------------------------------------------------------------

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Up one half of a stripe and down the other, so a chain starts and ends at the south edge
proc scan_order_stripe {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  set order {}
  foreach item [concat $up $down] {
    lappend order [lindex $item 0]
  }
  return $order
}

proc scan_order_nearest {flops start_x start_y} {
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $flops] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $flops {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $flops $best]
    lappend order [lindex $item 0]
    set x [lindex $item 1]
    set y [lindex $item 2]
    set flops [lreplace $flops $best $best]
  }
  return $order
}

# Moves a synchronizer's first stage off the end of a chain
proc scan_fix_chain_end {order first_stage_of} {
  upvar $first_stage_of first_stage
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {!$first_stage([lindex $order $index])} {
      break
    }
  }
  if {$index < 0} {
    error "a scan chain holds only synchronizer first stages"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

proc scan_connect_chain {block chain order} {
  set in_net [scan_port_net $block "scan_in\[$chain\]"]
  set previous $in_net
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${name}_scan_q"]
      $output connect $previous
    }
  }

  # The port is tied low until stitched: drop the tie cell
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$tie_net getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach term [$tie_net getITerms] {
        if {[$term isOutputSignal]} {
          lappend ties [$term getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }
  }
  $out_port connect $previous
}

proc scan_stitch_chains {core_chains chain_file} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # clock domain of every scan flop
  foreach inst $flops {
    set port [scan_clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "clock of [$inst getName] does not trace to a port"
    }
    set domain([$inst getName]) $port
  }
  set members(clk_core) {}
  set members(hclk) {}
  set first_stages 0
  foreach inst $flops {
    set name [$inst getName]
    if {![info exists members($domain($name))]} {
      error "$name is clocked by $domain($name)"
    }
    set first_stage($name) [scan_first_stage $inst domain]
    incr first_stages $first_stage($name)
    lappend members($domain($name)) [concat [list $name] [scan_center $inst]]
  }
  puts "Scan: $first_stages flops fed from the other clock kept off chain ends"

  # stripes of equal count from west to east, one to each core chain
  set count [llength $members(clk_core)]
  set sorted [lsort -integer -index 1 $members(clk_core)]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $core_chains}]
    lappend chains [scan_fix_chain_end [scan_order_stripe [lrange $sorted $start [expr {$end - 1}]]] first_stage]
    set start $end
  }

  # core chains take the south scan ports in order of position
  set ports {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
    lappend ports [list $chain [[$pin getBBox] xMin]]
  }
  set ports [lsort -integer -index 1 $ports]

  set file [open $chain_file w]
  puts $file "# chain clock length scan_in scan_out, then the flops from scan_in on"
  set index 0
  foreach order $chains {
    set chain [lindex $ports $index 0]
    scan_connect_chain $block $chain $order
    puts $file "chain $chain clk_core [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach name $order {
      puts $file "  $name"
    }
    incr index
  }

  # hclk chain from its own port
  set chain $core_chains
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set order [scan_order_nearest $members(hclk) [$box xMin] [$box yMin]]
  set order [scan_fix_chain_end $order first_stage]
  scan_connect_chain $block $chain $order
  puts $file "chain $chain hclk [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  foreach name $order {
    puts $file "  $name"
  }
  close $file
  return [expr {$count + [llength $order]}]
}
