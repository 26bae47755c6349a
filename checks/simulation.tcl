# ==============================================================================
#  simulation.tcl                  shared steps of the simulation checks
# ==============================================================================

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} {
    fail "cannot run: no file $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

proc write_file {path text} {
  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
}

# ------------------------------------------------------------------------------
#  Chains as stitched
# ------------------------------------------------------------------------------

# Returns a dict from chain index to its clock, length and flops in order
proc read_chains {path} {
  set chains {}
  foreach line [split [read_file $path] \n] {
    if {[regexp {^chain (\d+) (\w+) (\d+) } $line -> index clock length]} {
      dict set chains $index [dict create clock $clock length $length flops {}]
      set current $index
    } elseif {[regexp {^\s+(\S+)$} $line -> flop] && [info exists current]} {
      dict with chains $current {
        lappend flops $flop
      }
    } elseif {[string trim $line] ne "" && ![string match #* $line]} {
      fail "cannot run: unread line in $path: $line"
    }
  }
  if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    fail "cannot run: $path does not list chains 0 to 15"
  }
  dict for {index chain} $chains {
    if {[dict get $chain length] != [llength [dict get $chain flops]]} {
      fail "cannot run: chain $index lists [llength [dict get $chain flops]] flops for a length of [dict get $chain length]"
    }
  }
  return $chains
}

proc longest_chain {chains} {
  set longest 0
  dict for {index chain} $chains {
    set longest [expr {max($longest, [dict get $chain length])}]
  }
  return $longest
}

# ------------------------------------------------------------------------------
#  Cell models
# ------------------------------------------------------------------------------

# Writes DIR/cells.v for every cell that NETLIST uses: the Liberty functions of
# the slow corner through Yosys, the clock gates, which Yosys leaves out
# because their latch is a state table, and empty taps, fill and decap.
proc cell_models {tech_dir netlist dir} {
  source [file join $tech_dir tech.tcl]
  file mkdir $dir
  set script {}
  foreach lib $kit(LIBS_SS) {
    append script "read_liberty -ignore_miss_func $lib; "
  }
  append script "proc; write_verilog -noattr [file join $dir liberty_cells.v]"
  exec yosys -q -p $script > [file join $dir yosys.log] 2>@1

  set text [read_file [file join $dir liberty_cells.v]]
  foreach {- name} [regexp -all -inline -line {^module (\w+)\(} $text] {
    set modelled($name) 1
  }
  set used {}
  foreach {- name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_(?:L|R|SL))\s} [read_file $netlist]] {
    dict set used $name 1
  }

  set extra ""
  foreach name [dict keys $used] {
    if {[info exists modelled($name)]} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      append extra "module $name ();\nendmodule\n\n"
      continue
    }
    if {![string match ICG* $name]} {
      error "no model for $name"
    }

    # Clock gate: latch open while the clock is low, then the clock and the latch
    append extra "module $name (input CLK, input ENA, input SE, output GCLK);\n"
    append extra "  reg enable_latched;\n"
    append extra "  always @(CLK or ENA or SE) if (!CLK) enable_latched <= ENA | SE;\n"
    append extra "  assign GCLK = CLK & enable_latched;\n"
    append extra "endmodule\n\n"
  }

  write_file [file join $dir cells.v] "$text\n$extra"
  return [file join $dir cells.v]
}
