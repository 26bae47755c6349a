# ==============================================================================
#  paths.tcl                       worst paths and hold buffers at one corner
# ==============================================================================

# Each session loads one corner, as sign-off does. CHECK hold also writes
# the worst path through each hold buffer to BUFFER_FILE.

source $::env(CHECKS_DIR)/layout.tcl
check_env {DEF_FILE NETLIST_FILE SDC_FILE MODE CORNER CHECK OUT_FILE HOLD_PREFIX}
if {$::env(CHECK) ni {setup hold}} {
  check_fail "cannot run: unknown check $::env(CHECK)"
}
if {$::env(CHECK) eq "hold"} {
  check_env {BUFFER_FILE}
}
read_layout $::env(DEF_FILE)
if {![file readable $::env(NETLIST_FILE)]} {
  check_fail "cannot run: no netlist $::env(NETLIST_FILE)"
}
read_libraries $::env(CORNER)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Parasitics, ahead of the constraints
# ------------------------------------------------------------------------------

# The port delays follow the registers' mean clock arrival, which the SDC
# measures when it is read, so the wires must be known by then
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {![file readable $::env(SPEF_FILE)]} {
    check_fail "cannot run: no parasitics $::env(SPEF_FILE)"
  }
  read_spef $::env(SPEF_FILE)
  set source "parasitics from $::env(SPEF_FILE)"
} elseif {[routed $block]} {
  set_via_resistance
  extract_for_timing paths
  set source "parasitics extracted with the platform's via resistance"
} else {
  check_fail "cannot run: $::env(DEF_FILE) is not routed and no SPEF_FILE is given"
}
read_timing $::env(SDC_FILE) 1 $::env(CORNER) 0

# ------------------------------------------------------------------------------
#  Clock gates held open
# ------------------------------------------------------------------------------

# A clock gate whose SE or ENA is held at 1 passes no rising edge in the
# timer, which leaves its registers untimed, while sign-off times them. The
# scan enable's constant is therefore moved from the port onto the loads of
# its buffer tree, the clock gates left out.
proc held_gate_pins {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    foreach name {SE ENA} {
      set pin [get_pins [$inst getName]/$name]
      if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held [get_full_name $pin]
      }
    }
  }
  return $held
}

proc enable_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} {
        set output [$other getNet]
      }
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $output ne "NULL"} {
      lappend loads {*}[enable_loads $output]
    } else {
      lappend loads [list [$inst getName]/[[$iterm getMTerm] getName] [string match ICG* $master]]
    }
  }
  return $loads
}

set freed_gates 0
if {[llength [held_gate_pins]] > 0} {
  set cases {}
  foreach load [enable_loads [[$block findBTerm scan_en] getNet]] {
    lassign $load name gate
    set pin [get_pins $name]
    if {$gate} {
      incr freed_gates
    } else {
      lappend cases $pin [sta::pin_sim_logic_value $pin]
    }
  }
  unset_case_analysis [get_ports scan_en]
  foreach {pin value} $cases {
    if {$value ni {0 1}} {
      check_fail "cannot run: [get_full_name $pin] on the scan enable is not constant in $::env(MODE)"
    }
    set_case_analysis $value $pin
  }
  set still_held [held_gate_pins]
  if {[llength $still_held] > 0} {
    check_fail "cannot run: [llength $still_held] clock gate pins held at 1, first [lindex $still_held 0]"
  }
}

# ------------------------------------------------------------------------------
#  Names and kinds
# ------------------------------------------------------------------------------

set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc split_pin {name} {
  if {[regexp {^(.*)/([^/]+)$} $name -> inst pin]} {
    return [list $inst $pin]
  }
  return [list "" $name]
}

# The unit is the first module instance (u_*) in a register's name
proc unit_of {name} {
  lassign [split_pin [plain $name]] inst port
  if {$inst eq ""} {
    regexp {^([a-z]+)_} $port -> port
    return "port $port"
  }
  foreach part [split $inst .] {
    if {[string match u_* $part]} {
      return $part
    }
  }
  return top
}

proc master_kind {master} {
  if {$master in $::macro_masters} {
    return sram
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} {
    return flop
  }
  if {[string match ICG* $master]} {
    return clock_gate
  }
  return logic
}

proc pin_master {pin} {
  return [get_property [get_cells -of_objects $pin] ref_name]
}

proc start_kind {pin} {
  lassign [split_pin [get_full_name $pin]] inst
  if {$inst eq ""} {
    return "input port"
  }
  return [dict get {sram SRAM flop flop clock_gate "clock gate" logic logic} [master_kind [pin_master $pin]]]
}

proc sink_kind {master pin} {
  switch [master_kind $master] {
    sram {
      return "SRAM input"
    }
    flop {
      set names {SI "scan input" D "flop D" SE "scan enable"}
      return [expr {[dict exists $names $pin] ? [dict get $names $pin] : "flop $pin"}]
    }
    clock_gate {
      return "clock gate enable"
    }
  }
  return "logic input"
}

proc end_kind {pin} {
  lassign [split_pin [get_full_name $pin]] inst name
  if {$inst eq ""} {
    return "output port"
  }
  return [sink_kind [pin_master $pin] $name]
}

# Cells on the data path: every output pin after the launching cell
proc path_cells {path} {
  lassign [split_pin [get_full_name [get_property $path startpoint]]] start_inst
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lassign [split_pin [get_full_name $pin]] inst
    if {$inst eq "" || $inst eq $start_inst || [get_property $pin direction] ne "output"} {
      continue
    }
    lappend cells [regsub {_ASAP7_75t_} [pin_master $pin] _]
  }
  return $cells
}

proc clock_name {path side} {
  set clock [get_property $path ${side}_clock]
  return [expr {$clock eq "" ? "none" : [get_name $clock]}]
}

proc path_row {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set cells [path_cells $path]
  set buffers [llength [lsearch -all -regexp $cells {^(BUF|INV|CKINV|HB)}]]
  return [dict create slack [get_property $path slack] \
    start [plain [get_full_name $start]] end [plain [get_full_name $end]] \
    start_unit [unit_of [get_full_name $start]] end_unit [unit_of [get_full_name $end]] \
    start_clock [clock_name $path startpoint] end_clock [clock_name $path endpoint] \
    depth [llength $cells] buffers $buffers cells $cells]
}

proc write_path {stream index row} {
  puts $stream [format "%2s %9.1f %6d %8d  %s -> %s" $index [dict get $row slack] [dict get $row depth] \
    [dict get $row buffers] [dict get $row start_unit] [dict get $row end_unit]]
  puts $stream "     from  [dict get $row start] ([dict get $row start_clock])"
  puts $stream "     to    [dict get $row end] ([dict get $row end_clock])"
  puts $stream "     cells [join [dict get $row cells] { }]"
}

set heading [format "%2s %9s %6s %8s  %s" "" "slack ps" depth buffers "start unit -> end unit"]
set stream [open $::env(OUT_FILE) w]
puts $stream "$::env(MODE) $::env(CORNER) $::env(CHECK) on $::env(DEF_FILE), $source"
if {$freed_gates > 0} {
  puts $stream "scan enable held on its loads, $freed_gates clock gates left free"
}

# ------------------------------------------------------------------------------
#  Setup: the worst distinct endpoints
# ------------------------------------------------------------------------------

if {$::env(CHECK) eq "setup"} {
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $ends $end] || [get_property $path slack] < [get_property [dict get $ends $end] slack]} {
      dict set ends $end $path
    }
  }
  set worst [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} [dict values $ends]] 0 4]
  if {[llength $worst] == 0} {
    check_fail "no setup path at $::env(CORNER) in $::env(MODE)"
  }
  puts $stream $heading
  set index 0
  foreach path $worst {
    write_path $stream [incr index] [path_row $path]
  }
  puts $stream [format "FIGURE setup_%s_%s_ps %.1f" $::env(MODE) [string tolower $::env(CORNER)] \
    [get_property [lindex $worst 0] slack]]
  close $stream
  puts "[llength $worst] setup paths written to $::env(OUT_FILE)"
  exit 0
}

# ------------------------------------------------------------------------------
#  Hold: the worst path
# ------------------------------------------------------------------------------

# The worst path of every endpoint, which also tells what each hold buffer serves
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  check_fail "no hold path at $::env(CORNER) in $::env(MODE)"
}
set worst ""
foreach path $paths {
  if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
    set worst $path
  }
}
puts $stream $heading
write_path $stream 1 [path_row $worst]
puts $stream [format "FIGURE hold_%s_%s_ps %.1f" $::env(MODE) [string tolower $::env(CORNER)] \
  [get_property $worst slack]]
puts $stream [format "FIGURE hold_endpoints_%s_%s %d" $::env(MODE) [string tolower $::env(CORNER)] [llength $paths]]
close $stream

# ------------------------------------------------------------------------------
#  Hold buffers: what they drive
# ------------------------------------------------------------------------------

set prefix $::env(HOLD_PREFIX)
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}\[0-9\]+\$" [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}
if {[dict size $buffers] == 0} {
  check_fail "no cell named ${prefix}N in $::env(DEF_FILE): has the hold repair's naming changed?"
}

# The netlist must list the same hold buffers as the layout
set channel [open $::env(NETLIST_FILE)]
set netlist_buffers [lsort -unique [regexp -all -inline "\\m${prefix}\[0-9\]+(?=\\s*\\()" [read $channel]]]
close $channel
if {$netlist_buffers ne [lsort [dict keys $buffers]]} {
  check_fail "$::env(NETLIST_FILE) has [llength $netlist_buffers] hold buffers, $::env(DEF_FILE) [dict size $buffers]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The pins reached through chains of hold buffers
proc drives {inst} {
  set kinds {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return unconnected
  }
  foreach bterm [$net getBTerms] {
    lappend kinds "output port"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[dict exists $::buffers [$load getName]]} {
      lappend kinds {*}[split [drives $load] +]
    } else {
      lappend kinds [sink_kind [[$load getMaster] getName] [[$iterm getMTerm] getName]]
    }
  }
  return [join [lsort -unique $kinds] +]
}

# ------------------------------------------------------------------------------
#  Hold buffers: the worst path through each
# ------------------------------------------------------------------------------

proc served {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  return [list [get_property $path slack] [start_kind $start] [end_kind $end] \
    [clock_name $path startpoint] [clock_name $path endpoint] [unit_of [get_full_name $start]] \
    [unit_of [get_full_name $end]] [plain [get_full_name $start]] [plain [get_full_name $end]]]
}

set through {}
foreach path $paths {
  set slack [get_property $path slack]
  set row ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {![regexp "^(${prefix}\[0-9\]+)/" $name -> buffer]} {
      continue
    }
    if {[dict exists $through $buffer] && [lindex [dict get $through $buffer] 0] <= $slack} {
      continue
    }
    if {$row eq ""} {
      set row [served $path]
    }
    dict set through $buffer $row
  }
}

# A buffer on no endpoint's worst path is looked up on its own, if timed
set looked_up 0
foreach buffer [dict keys $buffers] {
  if {[dict exists $through $buffer]} {
    continue
  }
  set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
  set slack [get_property $output slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    continue
  }
  set found [find_timing_paths -path_delay min -through $output -group_path_count 1 -sort_by_slack]
  incr looked_up
  if {[llength $found] > 0} {
    dict set through $buffer [served [lindex $found 0]]
  }
}

# Distances to the core's edge and to the nearest SRAM, in um
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc distances {inst} {
  lassign [$inst getLocation] x y
  set edge [expr {min($x - [$::core xMin], [$::core xMax] - $x, $y - [$::core yMin], [$::core yMax] - $y)}]
  set sram 1e12
  foreach box $::macro_boxes {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    set sram [expr {min($sram, hypot($dx, $dy))}]
  }
  return [list [format %.1f [expr {double($edge) / $::dbu}]] [format %.1f [expr {$sram / $::dbu}]]]
}

set stream [open $::env(BUFFER_FILE) w]
puts $stream [join {buffer cell area_um2 edge_um sram_um drives slack start_kind end_kind start_clock end_clock \
  start_unit end_unit start end} \t]
set untimed 0
foreach buffer [lsort -dictionary [dict keys $buffers]] {
  set inst [dict get $buffers $buffer]
  if {[dict exists $through $buffer]} {
    set row [dict get $through $buffer]
  } else {
    set row [list none - - - - - - - -]
    incr untimed
  }
  set master [$inst getMaster]
  set area [format %.4f [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]]
  puts $stream [join [list $buffer [$master getName] $area {*}[distances $inst] [drives $inst] {*}$row] \t]
}
close $stream
puts "[dict size $buffers] hold buffers, $looked_up looked up alone, $untimed on no timed path in $::env(MODE)"
puts "worst hold path and hold buffers written to $::env(OUT_FILE) and $::env(BUFFER_FILE)"
