# ==============================================================================
#  views_layout.tcl                abstract, netlists and parasitics for hand-off
# ==============================================================================

set result $::env(RESULT_DIR)
set work   $::env(WORK_DIR)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

define_corners SS
foreach lib [concat $kit(LIBS_SS) $kit(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]

set platform $::env(FLOW_HOME)/platforms/asap7
set extraction_rules $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
#  Netlists
# ------------------------------------------------------------------------------

set masters  {}
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict incr masters [$master getName]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    dict incr physical [$master getName]
  }
}
write_verilog -remove_cells [dict keys $physical] $result/cmt.v
write_verilog -include_pwr_gnd $result/cmt_physical.v

# ------------------------------------------------------------------------------
#  Abstract
# ------------------------------------------------------------------------------

# M8 keeps the writer's shapes, since it carries supply straps over the SRAMs
# only. M9 holds nothing but the supply pins, which the parent's vias land on,
# so it gets no obstruction. Every other layer in use is closed over the
# whole outline.
write_abstract_lef $work/shapes.lef
set file [open $work/shapes.lef]
set text [read $file]
close $file
if {![regexp {SIZE (\S+) BY (\S+) ;} $text -> width height]
    || ![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
  error "views: the abstract has no SIZE or no OBS section"
}

set layers {}
set shapes {}
foreach line [split [string range $text {*}$span] \n] {
  if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$layer ni $layers} {
      lappend layers $layer
    }
  } elseif {[regexp {^\s*RECT } $line]} {
    dict lappend shapes $layer $line
  }
}
set lines {"" "  OBS"}
foreach layer $layers {
  if {$layer eq "M9"} {
    continue
  }
  lappend lines "    LAYER $layer ;"
  if {$layer eq "M8"} {
    lappend lines {*}[dict get $shapes $layer]
  } else {
    lappend lines "     RECT  0 0 $width $height ;"
  }
}
lappend lines "  END" ""
set file [open $result/cmt.lef w]
puts -nonewline $file [string replace $text {*}$span [join $lines \n]]
close $file

# ------------------------------------------------------------------------------
#  Abstract read back
# ------------------------------------------------------------------------------

read_lef -library $result/cmt.lef
set abstract [[ord::get_db] findMaster cmt]
if {$abstract eq "NULL" || $abstract eq ""} {
  error "views: cmt.lef holds no macro cmt"
}
if {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
  error "views: the abstract is [$abstract getWidth] x [$abstract getHeight], the die [$die dx] x [$die dy]"
}

proc boxes {shapes dx dy} {
  lmap box $shapes {
    list [[$box getTechLayer] getName] [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
         [expr {[$box xMax] - $dx}] [expr {[$box yMax] - $dy}]
  }
}

set signal_pins 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name  [$bterm getName]
  set mterm [$abstract findMTerm $name]
  if {$mterm eq "NULL" || $mterm eq ""} {
    error "views: port $name has no pin in the abstract"
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    error "views: pin $name is [$mterm getIoType] [$mterm getSigType] in the abstract"
  }
  set pin_shapes {}
  foreach mpin [$mterm getMPins] {
    lappend pin_shapes {*}[boxes [$mpin getGeometry] 0 0]
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [boxes [$bpin getBoxes] [$die xMin] [$die yMin]] {
      if {$shape ni $pin_shapes} {
        error "views: pin $name lost its shape [join $shape] in the abstract"
      }
    }
  }
  foreach shape $pin_shapes {
    lassign $shape layer x0 y0 x1 y1
    if {[$bterm getSigType] in {POWER GROUND}} {
      if {$layer ne "M9"} {
        error "views: supply pin $name has a shape on $layer"
      }
    } elseif {$x0 != 0 && $y0 != 0 && $x1 != [$die dx] && $y1 != [$die dy]} {
      error "views: pin $name lies off the outline at [join $shape]"
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
if {[llength [$abstract getMTerms]] != [llength [$block getBTerms]]} {
  error "views: the abstract has [llength [$abstract getMTerms]] pins, the block [llength [$block getBTerms]] ports"
}

set closed {}
set open {}
foreach shape [boxes [$abstract getObstructions] 0 0] {
  lassign $shape layer x0 y0 x1 y1
  if {$x0 == 0 && $y0 == 0 && $x1 == [$die dx] && $y1 == [$die dy]} {
    lappend closed $layer
  } elseif {$layer ni $open} {
    lappend open $layer
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $closed} {
    error "views: the abstract does not close $layer"
  }
}
if {"M9" in [concat $closed $open]} {
  error "views: the abstract obstructs M9 over the supply pins"
}

# M9 is left open, so each strap on it must be part of a supply pin
foreach net [$block getNets] {
  set pin_shapes {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pin_shapes {*}[boxes [$bpin getBoxes] 0 0]
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      lassign [lindex [boxes [list $sbox] 0 0] 0] layer x0 y0 x1 y1
      set covered 0
      foreach shape $pin_shapes {
        lassign $shape pin_layer px0 py0 px1 py1
        if {$pin_layer eq "M9" && $x0 >= $px0 && $y0 >= $py0 && $x1 <= $px1 && $y1 <= $py1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        error "views: [$net getName] has an M9 shape outside its pins at $x0 $y0 $x1 $y1"
      }
    }
  }
}
puts "views: cmt.lef read back, $signal_pins signal pins on the outline, $supply_pins supply pins on M9,\
      closed [join [lsearch -all -inline -regexp $closed {^M}] {, }], shapes on [join $open {, }]"

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# The kit has one set of extraction rules, so this one file serves SS, TT and
# FF alike
extract_parasitics -ext_model_file $extraction_rules
write_spef $result/cmt.spef
read_spef $result/cmt.spef
puts "views: cmt.spef read back, [llength [$block getNets]] nets"

# ------------------------------------------------------------------------------
#  Netlist read back
# ------------------------------------------------------------------------------

read_verilog $result/cmt_physical.v
link_design cmt
set block [ord::get_db_block]
set linked {}
foreach inst [$block getInsts] {
  dict incr linked [[$inst getMaster] getName]
}
foreach name [lsort -unique [concat [dict keys $masters] [dict keys $linked]]] {
  set before [expr {[dict exists $masters $name] ? [dict get $masters $name] : 0}]
  set after  [expr {[dict exists $linked $name] ? [dict get $linked $name] : 0}]
  if {$before != $after} {
    error "views: cmt_physical.v has $after instances of $name, the database $before"
  }
}
set cells [tcl::mathop::+ {*}[dict values $masters]]
set removed [tcl::mathop::+ {*}[dict values $physical]]
puts "views: cmt_physical.v read back, $cells instances as in the database,\
      of which cmt.v leaves out $removed taps, fill and decap"
