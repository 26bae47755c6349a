# ==============================================================================
#  scan_shift.tcl                  scan shift simulation of every chain
# ==============================================================================

# tclsh checks/scan_shift.tcl NETLIST CHAINS BUILD_DIR TECH_DIR THREADS MODELS [CASE]

set here [file dirname [info script]]
source [file join $here simulation.tcl]
lassign $argv netlist chain_file build tech_dir threads models case_file

foreach path [concat $netlist $models] {
  if {![file readable $path]} {
    fail "cannot run: no file $path"
  }
}
set chains [read_chains $chain_file]
set longest [longest_chain $chains]
set fabric_chains 0
dict for {index chain} $chains {
  if {[dict get $chain clock] eq "hclk"} {
    set fabric_chains [expr {$fabric_chains | (1 << $index)}]
  }
}

# ------------------------------------------------------------------------------
#  Netlist copy, with a broken chain for the bad case
# ------------------------------------------------------------------------------

file delete -force $build
file mkdir $build
set netlist_copy [file join $build netlist.v]
set text [read_file $netlist]

# Case lines: chain N position P, whose flop gets its scan input tied low
if {$case_file ne ""} {
  foreach line [split [read_file $case_file] \n] {
    if {![regexp {^chain (\d+) position (\d+)$} [string trim $line] -> index position]} {
      continue
    }
    set flop [string map {\\ {}} [lindex [dict get $chains $index flops] $position]]
    set start [string first "\\$flop " $text]
    if {$start < 0} {
      fail "cannot run: flop $flop is not in the netlist"
    }
    set pin [string first ".SI(" $text $start]
    set end [string first ")" $text $pin]
    set text [string replace $text $pin $end ".SI(1'b0)"]
    puts "case: scan input of $flop, chain $index position $position, tied low"
  }
}
write_file $netlist_copy $text

# ------------------------------------------------------------------------------
#  Build and run
# ------------------------------------------------------------------------------

if {[catch {cell_models $tech_dir $netlist_copy [file join $build cells]} models_file]} {
  fail "cannot run: cell models: $models_file"
}

set build_log [file join $build build.log]
if {[catch {exec verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              -Wno-UNOPTFLAT -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD --x-initial unique --x-assign unique \
              --top-module scan_shift_tb --Mdir [file join $build obj] -o scan_shift -j $threads \
              $models_file {*}$models $netlist_copy [file join $here scan_shift_tb.sv] \
              > $build_log 2>@1}]} {
  fail "cannot run: the simulation does not build, see $build_log"
}

set cycles [expr {$longest + 256}]
set run_log [file join $build run.log]
if {[catch {exec [file join $build obj scan_shift] +verilator+rand+reset+2 +cycles=$cycles \
              +fabric_chains=$fabric_chains +seed=1 > $run_log 2>@1}]} {
  fail "cannot run: the simulation stopped, see $run_log"
}

# ------------------------------------------------------------------------------
#  Compare: each chain gives its input back after its length, inverted where
#  the length is odd, since every scan flop drives the next from QN
# ------------------------------------------------------------------------------

set run [read_file $run_log]
if {![string match "*SCAN DONE*" $run]} {
  fail "cannot run: the simulation did not finish, see $run_log"
}
foreach {- kind index bits} [regexp -all -inline -line {^(SHIFTED|OBSERVED) (\d+) ([01x]+)$} $run] {
  set record($kind,$index) $bits
}

proc matches {shifted observed delay invert} {
  set total [string length $observed]
  for {set cycle $delay} {$cycle < $total} {incr cycle} {
    set bit [string index $shifted [expr {$cycle - $delay}]]
    if {$invert} {
      set bit [expr {1 - $bit}]
    }
    if {[string index $observed $cycle] ne $bit} {
      return 0
    }
  }
  return 1
}

set passed 0
puts [format "%-6s %-9s %7s %9s %8s  %s" chain clock length inverted measured result]
dict for {index chain} $chains {
  set length [dict get $chain length]
  set invert [expr {$length % 2}]
  if {![info exists record(SHIFTED,$index)] || ![info exists record(OBSERVED,$index)]} {
    fail "cannot run: no record of chain $index in $run_log"
  }
  set shifted $record(SHIFTED,$index)
  set observed $record(OBSERVED,$index)
  set measured "-"
  if {[matches $shifted $observed $length $invert]} {
    set result ok
    set measured $length
    incr passed
  } else {
    set result "FAIL, output differs from the pattern"
    for {set delay 0} {$delay < $longest + 64} {incr delay} {
      if {[matches $shifted $observed $delay [expr {$delay % 2}]]} {
        set measured $delay
        break
      }
    }
  }
  puts [format "%-6s %-9s %7d %9s %8s  %s" $index [dict get $chain clock] $length \
          [expr {$invert ? "yes" : "no"}] $measured $result]
}
puts "FIGURE scan_chains_ok $passed"
if {$passed != 16} {
  fail "[expr {16 - $passed}] of 16 chains do not shift the pattern through"
}
puts "PASS  16 of 16 chains shift a $cycles-cycle pattern through"
