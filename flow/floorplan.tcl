# ==============================================================================
#  floorplan.tcl                   outline, macros, pins, taps and grid
# ==============================================================================

set result $::env(RESULT_DIR)
source $::env(TECH_DIR)/tech.tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
#  Libraries and netlist
# ------------------------------------------------------------------------------

read_lef $kit(TECH_LEF)
foreach lef [concat $kit(CELL_LEFS) $kit(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $kit(LIBS_SS) $kit(MACRO_LIBS)] {
  read_liberty $lib
}

read_verilog $::env(NETLIST)
link_design cmt
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Wire model of M2 to M7, derived from this block's own extraction
source $::env(FLOW_DIR)/layer_rc.tcl

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set row_height  0.27
set site_width  0.054
set margin      2.16
set utilization 0.50

# Macro origins sit on rows and on the 0.048 um M4 tracks of their pins
set macro_grid 2.16

# scan twins counted, since the flops are swapped below
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# taps take one 0.108 um site pair every tap distance in every row
set tap_distance 25.0
set tap_share [expr {0.108 / $tap_distance}]
# The outline is held from RTL freeze, when cells with their scan twins and
# the macros took 12,755 um2. Later netlists keep it and change the
# utilization, which must stay within 49 to 51%.
set freeze_area 12755.0
set core_area [expr {$freeze_area / ($utilization - $tap_share)}]
set core_width  [expr {ceil(sqrt(1.5 * $core_area) / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / 1.5 / $macro_grid) * $macro_grid}]
set core_width  [expr {round(1.5 * $core_height / $site_width) * $site_width}]
set planned [expr {100.0 * (($cell_area + $macro_area) / ($core_width * $core_height) + $tap_share)}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $planned]
if {$planned < 49.0 || $planned > 51.0} {
  error [format "utilization %.1f%% at the held outline is outside 49 to 51%%" $planned]
}

set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $margin $margin $core_x1 $core_y1]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

set swapped [scan_swap_flops]
puts "Scan: $swapped flops swapped"

# ------------------------------------------------------------------------------
#  Macros by data flow
# ------------------------------------------------------------------------------

# Ports found within a few cells of one macro pin, following the data
proc port_bits_near {iterm prefix} {
  set seen {}
  set frontier [list [$iterm getNet]]
  set found {}
  for {set depth 0} {$depth < 6 && [llength $found] == 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp "^${prefix}\\\[(\\d+)\\\]$" [$bterm getName] -> bit]} {
          lappend found $bit
        }
      }
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getSigType] eq "SIGNAL" && $other ne $term} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set checkpoint {}
set payload {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set bits [port_bits_near [$inst findITerm "wd_in\[0\]"] rn_ckpt_map]
    if {[llength $bits] == 0} {
      error "[$inst getName]: write data does not trace to rn_ckpt_map"
    }
    lappend checkpoint [list $inst [lindex [lsort -integer $bits] 0]]
  } elseif {$master eq "fakeregfile_128x64"} {
    set bits [port_bits_near [$inst findITerm "wdata_in\[0\]"] rn_disp_payload]
    if {[llength $bits] == 0} {
      error "[$inst getName]: write data does not trace to rn_disp_payload"
    }
    lappend payload [list $inst [lindex [lsort -integer $bits] 0]]
  } else {
    error "unexpected macro [$inst getName] of $master"
  }
}
if {[llength $checkpoint] != 4 || [llength $payload] != 4} {
  error "expected four checkpoint and four payload SRAMs"
}

# checkpoint row under the north edge, pair A for map bits 0 to 255 on the west
set checkpoint [lsort -integer -index 1 $checkpoint]
set ram_width  33.25
set ram_height 46.8
set channel    20.0
set row_y      [snap [expr {$core_y1 - $ram_height}] $macro_grid]
set a0_x $margin
set a1_x [expr {$margin + [snap_up [expr {$ram_width + $channel}] $site_width]}]
set b1_x [expr {$margin + [snap [expr {$core_width - $ram_width}] $site_width]}]
set b0_x [expr {$b1_x - [snap_up [expr {$ram_width + $channel}] $site_width]}]
place_fixed [lindex $checkpoint 0 0] $a0_x $row_y MY
place_fixed [lindex $checkpoint 1 0] $a1_x $row_y R0
place_fixed [lindex $checkpoint 2 0] $b0_x $row_y MY
place_fixed [lindex $checkpoint 3 0] $b1_x $row_y R0

# payload SRAMs in two columns on the west, both facing east
set payload      [lsort -integer -index 1 $payload]
set file_width   8.36
set file_height  33.6
set file_channel 14.0
set file_gap     2.16
set column_x [list $margin [expr {$margin + [snap_up [expr {$file_width + $file_channel}] $site_width]}]]
set upper_y  [snap [expr {$row_y - $file_gap - $file_height}] $macro_grid]
set lower_y  [snap [expr {$upper_y - $file_gap - $file_height}] $macro_grid]
foreach entry $payload x [concat $column_x $column_x] y [list $upper_y $upper_y $lower_y $lower_y] {
  place_fixed [lindex $entry 0] $x $y MY
}

# ------------------------------------------------------------------------------
#  Halos and channel blockages
# ------------------------------------------------------------------------------

# Soft strips on the pin edges keep global placement off and leave room for hold buffers
set ram_halo  4.0
set file_halo 3.0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set width [expr {[[$inst getMaster] getName] eq "fakeram7_64x256" ? $ram_halo : $file_halo}]
  if {[$inst getOrient] eq "MY"} {
    create_blockage -region [list $x1 $y0 [expr {$x1 + $width}] $y1] -soft
  } else {
    create_blockage -region [list [expr {$x0 - $width}] $y0 $x0 $y1] -soft
  }
}

# Each checkpoint channel is a fence for its own logic: the snapshot flops and
# inverters that write the pair, and the thread muxes and restore flops behind
# its read data
proc channel_logic {pair} {
  set members {}
  foreach ram $pair {
    foreach term [$ram getITerms] {
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$term getMTerm] getName]
      if {[string match wd_in* $pin]} {
        for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
          set source ""
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
              set source [$driver getInst]
            }
          }
          if {$source eq "" || [[$source getMaster] isBlock]} {
            break
          }
          dict set members [$source getName] $source
          if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
            break
          }
          set net [[$source findITerm A] getNet]
        }
      } elseif {[string match rd_out* $pin]} {
        set frontier [list $net]
        for {set depth 0} {$depth < 3 && [llength $frontier] > 0} {incr depth} {
          set next {}
          foreach wire $frontier {
            foreach load [$wire getITerms] {
              set inst [$load getInst]
              if {[$load isOutputSignal] || [[$inst getMaster] isBlock]} {
                continue
              }
              dict set members [$inst getName] $inst
              if {[[$inst getMaster] isSequential]} {
                continue
              }
              foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend next [$output getNet]
                }
              }
            }
          }
          set frontier $next
        }
      }
    }
  }
  return [dict values $members]
}

foreach pair_name {a b} first {0 2} x0 [list [expr {$a0_x + $ram_width + $ram_halo}] [expr {$b0_x + $ram_width + $ram_halo}]] \
        x1 [list [expr {$a1_x - $ram_halo}] [expr {$b1_x - $ram_halo}]] {
  set pair [list [lindex $checkpoint $first 0] [lindex $checkpoint [expr {$first + 1}] 0]]
  set region [odb::dbRegion_create $block "checkpoint_channel_$pair_name"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($row_y * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($core_y1 * $dbu)}]
  set group [odb::dbGroup_create $region "checkpoint_logic_$pair_name"]
  set members [channel_logic $pair]
  foreach inst $members {
    $group addInst $inst
  }
  puts "Channel $pair_name: [llength $members] cells fenced"
}

# The payload channel is capped so that the logic of both columns still fits
create_blockage -region [list [expr {[lindex $column_x 0] + $file_width + $file_halo}] $lower_y \
  [lindex $column_x 1] [expr {$upper_y + $file_height}]] -max_density 40

# ------------------------------------------------------------------------------
#  Pins by edge
# ------------------------------------------------------------------------------

proc ports {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

set pair_a_end [expr {$a1_x + $ram_width}]
set pair_b_end [expr {$b1_x + $ram_width}]
set map_a {}
set map_b {}
set rename_rest {}
foreach name [ports rn_*] {
  if {[regexp {^rn_(ckpt|restore)_map\[(\d+)\]$} $name -> kind bit]} {
    if {$bit < 256} {
      lappend map_a $name
    } else {
      lappend map_b $name
    }
  } else {
    lappend rename_rest $name
  }
}
set_io_pin_constraint -pin_names $map_a -region top:$a0_x-$pair_a_end
set_io_pin_constraint -pin_names $map_b -region top:$b0_x-$pair_b_end
set_io_pin_constraint -pin_names $rename_rest -region top:$pair_a_end-$b0_x

set_io_pin_constraint -pin_names [concat [ports cp_*] [ports {clk_core rst_core_n test_mode scan_en}]] \
  -region bottom:*
set_io_pin_constraint -pin_names [concat [ports fr_*] [ports irq_*]] -region left:0-$lower_y

# one scan pair under each clk_core chain stripe, and the hclk chain's on the east
set core_chains $::env(CORE_CHAINS)
set fabric_scan [list "scan_in\[$core_chains\]" "scan_out\[$core_chains\]"]
set_io_pin_constraint -pin_names [concat [ports ahb_*] [ports {hclk hresetn}] $fabric_scan] -region right:*
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set center [expr {$margin + $core_width * ($chain + 0.5) / $core_chains}]
  set_io_pin_constraint -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"] \
    -region bottom:[expr {$center - 3}]-[expr {$center + 3}]
}

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# Release 1.2 keeps the pins of release 1.1 exactly, as the parent placed
# them: each signal pin takes the shape and place of the committed table
proc place_pins_from_table {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set channel [open $path]
  set placed 0
  foreach line [split [read $channel] \n] {
    if {[string match #* $line] || ![regexp {^(\d+),([^,]+),[A-Z]+,SIGNAL,(\w+),\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \),PLACED \( (-?\d+) (-?\d+) \) N$} \
           $line -> index name layer x1 y1 x2 y2 x y]} {
      continue
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin table: no port $name"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $channel
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pin table: $placed pins placed of $signals signal ports"
  }
  puts "Pins: $placed placed from $path"
}
place_pins_from_table $::env(PIN_TABLE)

# ------------------------------------------------------------------------------
#  Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $kit(TAP_CELL) \
  -endcap_master $kit(TAP_CELL) -halo_width_x 1.08 -halo_width_y 0.54

# ------------------------------------------------------------------------------
#  Power grid
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
#  Results
# ------------------------------------------------------------------------------

report_design_area
write_db $result/cmt.odb
write_def $result/cmt.def
