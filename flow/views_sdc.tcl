# ==============================================================================
#  views_sdc.tcl                   flat constraints of one mode for hand-off
# ==============================================================================

set result $::env(RESULT_DIR)
set mode   $::env(MODE)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

# All three corners, so that each port budget refers to the register nearest
# the mean clock arrival at every corner
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $kit(LIBS_$corner) $kit(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(STAGE_DB)
read_spef $::env(SPEF_FILE)

proc worst_slacks {} {
  set slacks {}
  foreach corner $::corners {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} {
        error "views: no $side path at $corner"
      }
      dict set slacks "$corner $side" [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# ------------------------------------------------------------------------------
#  Constraints as timed
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Loads set after the parasitics count only once these are read again
read_spef $::env(SPEF_FILE)
set timed [worst_slacks]
set clocks [lmap clock [all_clocks] { get_name $clock }]

# The writer names the slow corner's library in each set_driving_cell.
# Without the name the cell is found at whatever corner the reader loads.
write_sdc $::env(WORK_DIR)/cmt_$mode.sdc
set text [regsub -all -line {^(set_driving_cell) -library \S+} [read_text $::env(WORK_DIR)/cmt_$mode.sdc] {\1}]
set file [open $result/cmt_$mode.sdc w]
puts -nonewline $file $text
close $file

# ------------------------------------------------------------------------------
#  Read back
# ------------------------------------------------------------------------------

# A second mode drops the first one's constraints, so the flat file is timed
# alone on the same layout
read_sdc -mode readback $result/cmt_$mode.sdc
read_spef $::env(SPEF_FILE)
set read_back [worst_slacks]
dict for {key slack} $timed {
  if {abs($slack - [dict get $read_back $key]) > 0.1} {
    error "views: cmt_$mode.sdc times $key at [dict get $read_back $key] ps, the mode's SDC at $slack ps"
  }
}

# The writer breaks long exceptions over several lines
set flat [string map [list "\\\n" " "] [read_text $result/cmt_$mode.sdc]]

foreach clock $clocks {
  if {![regexp -line "^create_clock -name $clock " $flat]} {
    error "views: cmt_$mode.sdc has no clock $clock"
  }
}

# Port delays, bounds and case values of the flat file
set bounded {}
set cases {}
foreach line [split $flat \n] {
  if {[regexp {^(set_input_delay|set_output_delay|set_max_delay)\s.*\[get_ports \{([^\}]+)\}\]} $line -> - port]} {
    dict set bounded $port 1
  }
  if {[regexp {^set_case_analysis (\S+) \[get_ports \{([^\}]+)\}\]} $line -> value port]} {
    dict set cases $port $value
  }
}

# Case values, max delays and false paths as in the mode's own SDC
set source [read_text $::env(SDC_FILE)]
set held {}
foreach {- value port} [regexp -all -inline -line {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]} $source] {
  if {![dict exists $cases $port] || [dict get $cases $port] ne $value} {
    error "views: cmt_$mode.sdc does not hold $port at $value"
  }
  lappend held $port
}
foreach command {set_max_delay set_false_path set_multicycle_path set_clock_groups} {
  set wanted  [regexp -all -line "^\\s*$command\\s" $source]
  set written [regexp -all -line "^$command\\s" $flat]
  if {$written != $wanted} {
    error "views: cmt_$mode.sdc has $written of $command, the mode's SDC $wanted"
  }
}

# Every signal port other than a clock or a held input has a delay or a bound
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
set delays 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $sources || $name in $held} {
    continue
  }
  if {![dict exists $bounded $name]} {
    error "views: cmt_$mode.sdc gives port $name no delay"
  }
  incr delays
}

puts "views: cmt_$mode.sdc read back, clocks [join $clocks {, }], [llength $held] case values,\
      $delays ports with a delay or bound"
set line "views: cmt_$mode.sdc worst slack in ps as read back,"
dict for {key slack} $read_back {
  append line [format " %s %+.1f" [join $key /] $slack]
}
puts $line
