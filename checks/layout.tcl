# ==============================================================================
#  layout.tcl                      shared set-up of the layout checks
# ==============================================================================

source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

proc check_fail {text} {
  puts "FAIL  $text"
  exit 1
}

proc check_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      check_fail "cannot run: $name is not set"
    }
  }
}

# A database is read whole, a DEF with the kit's LEFs
proc read_layout {path} {
  global kit
  if {![file readable $path]} {
    check_fail "cannot run: no layout $path"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
    return
  }
  read_lef $kit(TECH_LEF)
  foreach lef [concat $kit(CELL_LEFS) $kit(MACRO_LEFS)] {
    read_lef $lef
  }
  read_def $path
}

# With a built tree the port budgets count from the registers' mean clock
# arrival, which the constraints look up only when clock_tree_built is set
proc read_libraries {corner} {
  global kit
  if {![info exists kit(LIBS_$corner)]} {
    check_fail "cannot run: the kit set-up has no corner $corner"
  }
  foreach lib [concat $kit(LIBS_$corner) $kit(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Port delays count from the registers' mean clock arrival when the SDC is
# read, so a check that times ports loads the parasitics first
proc read_timing {sdc_file {tree_built 1} {corner SS} {libraries 1}} {
  if {![file readable $sdc_file]} {
    check_fail "cannot run: no constraints $sdc_file"
  }
  if {$libraries} {
    read_libraries $corner
  }
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Fill, taps and decap carry no logic
proc physical_only {master_name} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} $master_name]
}

proc routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc rcx_rules {} {
  return $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
}

# The technology LEF gives vias no resistance, so extraction leaves them out.
# The platform's values, in kilohm, go onto the cut layers in ohm, as
# sign-off counts them.
proc set_via_resistance {} {
  set tech [ord::get_db_tech]
  set path $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  if {![file readable $path]} {
    check_fail "cannot run: no $path"
  }
  set channel [open $path]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohm]} {
      set layer [$tech findLayer $via]
      if {$layer eq "NULL"} {
        check_fail "cannot run: no cut layer $via in the technology"
      }
      $layer setResistance [expr {$kilohm * 1000.0}]
      incr count
    }
  }
  close $channel
  if {$count == 0} {
    check_fail "cannot run: no via resistance in $path"
  }
}

# Extraction reaches the timer only through a SPEF written and read back
proc extract_for_timing {name} {
  check_env {WORK_DIR}
  set spef_file [file join $::env(WORK_DIR) $name.spef]
  file mkdir $::env(WORK_DIR)
  extract_parasitics -ext_model_file [rcx_rules]
  write_spef $spef_file
  read_spef $spef_file
}
