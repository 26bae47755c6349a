# ==============================================================================
#  views_model.tcl                 timing model of the block at one corner
# ==============================================================================

set result $::env(RESULT_DIR)
set work   $::env(WORK_DIR)
set corner $::env(CORNER)
source $::env(TECH_DIR)/tech.tcl
set_thread_count $::env(THREADS)

# One corner a session: with several, the fast model gets the slow corner's
# clock-to-output times
define_corners $corner
foreach lib [concat $kit(LIBS_$corner) $kit(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# ------------------------------------------------------------------------------
#  Constraints and parasitics
# ------------------------------------------------------------------------------

# No input drivers: the model would count the clock port's driver into
# every arc
set file [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^set_driving_cell }]
close $file
set file [open $work/cmt_func_$corner.sdc w]
puts $file [join $lines \n]
close $file
read_sdc $work/cmt_func_$corner.sdc
read_spef $::env(SPEF_FILE)

# ------------------------------------------------------------------------------
#  Model
# ------------------------------------------------------------------------------

set model $result/cmt_$corner.lib
write_timing_model -library_name cmt_$corner $model

# ------------------------------------------------------------------------------
#  Read back with the netlist and the abstract
# ------------------------------------------------------------------------------

read_verilog $::env(NETLIST)
link_design cmt
set block [ord::get_db_block]
read_spef $::env(SPEF_FILE)

proc loads {net} {
  set count [llength [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1]]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

# Only nets without loads may lack parasitics, which shows that the netlist
# and the SPEF name the same nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach line [split $annotation \n] {
  if {[regexp {^\s*(\S+/\S+)\s*$} $line -> driver]} {
    set net [[$block findITerm $driver] getNet]
    if {[loads $net] > 0} {
      error "views: net [$net getName] of $driver has loads but no parasitics in the SPEF"
    }
  }
}
if {![regexp {Found 0 partially unannotated} $annotation]} {
  error "views: the SPEF covers some nets only in part"
}

read_liberty $model
read_lef -library $::env(LEF_FILE)
set abstract [[ord::get_db] findMaster cmt]
set cell [get_lib_cells cmt_$corner/cmt]
if {$abstract eq "NULL" || $abstract eq "" || [llength $cell] != 1} {
  error "views: cmt_$corner.lib or cmt.lef holds no cell cmt"
}

set library_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  dict set library_pins [get_name $pin] [get_property $pin direction]
}
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set abstract_pins {}
foreach mterm [$abstract getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set abstract_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach {view pins} [list cmt_$corner.lib $library_pins cmt.lef $abstract_pins] {
  if {[lsort [dict keys $pins]] ne [lsort [dict keys $ports]]} {
    error "views: $view and the netlist have other ports"
  }
  dict for {name direction} $ports {
    if {[dict get $pins $name] ne $direction} {
      error "views: $name is [dict get $pins $name] in $view, $direction in the netlist"
    }
  }
}

# Arcs by pin, from the file as written
set file [open $model]
set text [read $file]
close $file
set arcs {}
set starts {}
foreach group [regexp -all -inline -indices {\n    pin\("?[^")]+"?\)} $text] {
  lappend starts [lindex $group 0]
}
lappend starts [string length $text]
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
  set body [string range $text [lindex $starts $index] [lindex $starts [expr {$index + 1}]]]
  regexp {pin\("?([^")]+)"?\)} $body -> name
  foreach type [lsort -unique [regexp -all -inline {timing_type : \w+} $body]] {
    dict lappend arcs $name [lindex $type end]
  }
}

# Every output has a clock-to-output arc, and every input that is no clock,
# has a load and is not held by case analysis has a setup arc
set held [regexp -all -inline -line {^set_case_analysis \S+ \[get_ports \{[^\}]+\}\]} [join $lines \n]]
set held [lmap line $held { lindex [regexp -inline {\{([^\}]+)\}} $line] 1 }]
set counts {setup_rising 0 hold_rising 0 rising_edge 0}
dict for {name direction} $ports {
  set types [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
  foreach type [dict keys $counts] {
    if {$type in $types} {
      dict incr counts $type
    }
  }
  if {$direction eq "output" && "rising_edge" ni $types} {
    error "views: output $name has no clock-to-output arc in cmt_$corner.lib"
  }
  if {$direction eq "input" && "setup_rising" ni $types && "min_clock_tree_path" ni $types && $name ni $held
      && [loads [[$block findBTerm $name] getNet]] > 0} {
    error "views: input $name has no setup arc in cmt_$corner.lib"
  }
}
puts "views: cmt_$corner.lib read back with cmt.v and cmt.lef, [dict size $ports] ports,\
      [dict get $counts setup_rising] setup, [dict get $counts hold_rising] hold and\
      [dict get $counts rising_edge] clock-to-output arcs"
