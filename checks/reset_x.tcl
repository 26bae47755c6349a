# ==============================================================================
#  reset_x.tcl                     four-state reset simulation, RTL and netlist
# ==============================================================================

# tclsh checks/reset_x.tcl BUILD_DIR TECH_DIR NETLIST CHAINS MODELS RTL [CASE]
# with the simulator's command line for one top in the environment (SIM_RUN)

set here [file dirname [info script]]
source [file join $here simulation.tcl]
lassign $argv build tech_dir netlist chain_file models rtl case_file

if {![info exists ::env(SIM_RUN)] || $::env(SIM_RUN) eq ""} {
  fail "cannot run: SIM_RUN is not set"
}
foreach path [concat $netlist $models $rtl] {
  if {![file readable $path]} {
    fail "cannot run: no file $path"
  }
}
set shift_cycles [expr {[longest_chain [read_chains $chain_file]] + 16}]
file delete -force $build
file mkdir $build

if {[catch {cell_models $tech_dir $netlist [file join $build cells]} cells]} {
  fail "cannot run: cell models: $cells"
}

# ------------------------------------------------------------------------------
#  RTL copy, with a reset taken out for the bad case
# ------------------------------------------------------------------------------

# Case lines: "file PATH" names an RTL file, "remove TEXT" the line to drop
set copies {}
foreach path $rtl {
  set copy [file join $build rtl [file tail $path]]
  file mkdir [file dirname $copy]
  file copy $path $copy
  lappend copies $copy
}
if {$case_file ne ""} {
  foreach line [split [read_file $case_file] \n] {
    if {[regexp {^file\s+(\S+)$} [string trim $line] -> path]} {
      set target [file join $build rtl [file tail $path]]
    } elseif {[regexp {^remove\s+(.+)$} [string trim $line] -> removed]} {
      set kept {}
      set found 0
      foreach source_line [split [read_file $target] \n] {
        if {!$found && [regsub -all {\s+} [string trim $source_line] " "] eq $removed} {
          set found 1
          continue
        }
        lappend kept $source_line
      }
      if {!$found} {
        fail "cannot run: no line '$removed' in $target"
      }
      write_file $target [join $kept \n]
      puts "case: '$removed' taken out of [file tail $target]"
    }
  }
}

# ------------------------------------------------------------------------------
#  Runs from an unknown start
# ------------------------------------------------------------------------------

# Each run ends with a flush of the chains, so scan_out is judged in shift
set runs [list rtl [concat $copies $models $cells] netlist [concat $cells $netlist $models]]
set total 0
foreach {name sources} $runs {
  set log [file join $build $name.log]
  if {[catch {exec {*}$::env(SIM_RUN) reset_x_tb {*}$sources [file join $here reset_x_tb.sv] \
                +shift_cycles=$shift_cycles > $log 2>@1}]} {
    fail "cannot run: the $name simulation failed, see $log"
  }
  set text [read_file $log]
  if {![regexp -line {^RESET_X unknown (\d+)$} $text -> unknown]} {
    fail "cannot run: the $name simulation did not finish, see $log"
  }
  set ports [dict create]
  foreach {- port time} [regexp -all -inline -line {^UNKNOWN (\w+)\[\d+\] from (\S+) ns$} $text] {
    dict lappend ports $port $time
  }
  dict for {port times} $ports {
    puts [format "  %-8s %-20s %3d bits unknown, the first from %s ns" $name $port [llength $times] \
            [lindex [lsort -real $times] 0]]
  }
  puts [format "%-8s %4d control output bits unknown" $name $unknown]
  incr total $unknown
}

puts "FIGURE unknown_control_outputs $total"
if {$total > 0} {
  fail "$total control output bits are unknown after both resets"
}
puts "PASS  every control output is known after both resets, and scan_out after a flush"
