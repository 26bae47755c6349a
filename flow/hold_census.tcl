# ==============================================================================
#  hold_census.tcl                 hold buffers by the path they serve, by stage
# ==============================================================================

# The repair names its hold buffers holdN. Each is counted under the worst
# hold path through it, from the kind of its start to the kind of its end,
# as the path report counts them after routing. A stage's census shows
# whether a change in the clock plan or the scan order removes the cause
# before any routing. The flow's constraints leave the scan enable free, so
# one session sees functional and shift paths at both corners.

proc census_master_kind {master} {
  if {[$master isBlock]} {
    return sram
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    return flop
  }
  if {[string match ICG* $name]} {
    return "clock gate"
  }
  return logic
}

proc census_start {pin} {
  set inst [$::sta_block findInst [regsub {/[^/]+$} [get_full_name $pin] {}]]
  if {![regexp {/} [get_full_name $pin]] || $inst eq "NULL"} {
    return "input port"
  }
  set kind [census_master_kind [$inst getMaster]]
  return [expr {$kind eq "sram" ? "SRAM" : $kind}]
}

proc census_end {pin} {
  set name [get_full_name $pin]
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    return "output port"
  }
  set inst [$::sta_block findInst $inst_name]
  if {$inst eq "NULL"} {
    return "logic input"
  }
  switch [census_master_kind [$inst getMaster]] {
    sram {
      return "SRAM input"
    }
    flop {
      set names {SI "scan input" D "flop D" SE "scan enable"}
      return [expr {[dict exists $names $pin_name] ? [dict get $names $pin_name] : "flop $pin_name"}]
    }
    "clock gate" {
      return "clock gate enable"
    }
  }
  return "logic input"
}

# Writes RESULT_DIR/STAGE_census.txt and prints it
proc hold_census {stage} {
  set ::sta_block [ord::get_db_block]
  set buffers {}
  set area 0.0
  set dbu [$::sta_block getDbUnitsPerMicron]
  foreach inst [$::sta_block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set buffers [$inst getName] ""
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }

  # Worst hold path of every endpoint, at either corner
  set served {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    set kind ""
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {![regexp {^(hold[0-9]+)/} $name -> buffer] || ![dict exists $buffers $buffer]} {
        continue
      }
      set old [dict get $buffers $buffer]
      if {$old ne "" && [lindex $old 0] <= $slack} {
        continue
      }
      if {$kind eq ""} {
        set kind "[census_start [get_property $path startpoint]] -> [census_end [get_property $path endpoint]]"
        set end [get_full_name [get_property $path endpoint]]
      }
      dict set buffers $buffer [list $slack $kind $end]
    }
  }

  array set count {}
  array set ends {}
  dict for {buffer entry} $buffers {
    set kind [expr {$entry eq "" ? "on no endpoint's worst path" : [lindex $entry 1]}]
    incr count($kind)
    if {$entry ne ""} {
      dict set ends($kind) [lindex $entry 2] 1
    }
  }
  set lines [list [format "%-14s %-38s %8s %9s" $stage "path served" buffers endpoints]]
  foreach kind [lsort [array names count]] {
    set endpoints [expr {[info exists ends($kind)] ? [dict size $ends($kind)] : 0}]
    lappend lines [format "%-14s %-38s %8d %9d" $stage $kind $count($kind) $endpoints]
  }
  lappend lines [format "%-14s %-38s %8d %9s   %.1f um2" $stage all [dict size $buffers] "" $area]
  set file [open $::result/${stage}_census.txt w]
  foreach line $lines {
    puts $line
    puts $file $line
  }
  close $file
}
