# ============================================================================
#  setup.tcl                      library and cell lists from the kit
# ============================================================================
#
# tclsh flow/tech/setup.tcl OUT_DIR [design.json]

package require json

if {[llength $argv] < 1} {
    puts stderr "usage: tclsh setup.tcl OUT_DIR \[design.json\]"
    exit 2
}
set out_dir [lindex $argv 0]
set design_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "design.json"}]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "setup: FLOW_HOME is not set"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]
set lib_dir  [file join $platform lib NLDM]
set lef_dir  [file join $platform lef]
set gds_dir  [file join $platform gds]
if {![file isdirectory $lib_dir]} {
    puts stderr "setup: no ASAP7 platform at $platform"
    exit 1
}

proc fail {text} {
    puts stderr "setup: $text"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
#  Kit settings
# ----------------------------------------------------------------------------

# Threshold flavours: LVT is the base, RVT is free, SLVT comes in by repair
set flavours {L R SL}
set base L
set flavour_name {L LVT R RVT SL SLVT}

# Corners: SS for synthesis and setup, FF for hold, TT for power
set corners {SS WC FF BC TT TC}

# The kit's library templates and its own don't-use list
set config [read_text [file join $platform config.mk]]
set templates {}
set kit_dont_use {}
set joined [regsub -all {\\\n} $config " "]
foreach line [split $joined "\n"] {
    if {[regexp {^\s*export\s+(WC|BC|TC)_NLDM_LIB_FILES_T\s*=\s*(.*)$} $line -> corner words]} {
        dict set templates $corner [string map [list {$(LIB_DIR)} $lib_dir] $words]
    }
    if {[regexp {^\s*export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $line -> words]} {
        lappend kit_dont_use {*}$words
    }
}
foreach corner {WC BC TC} {
    if {![dict exists $templates $corner]} { fail "config.mk has no ${corner}_NLDM_LIB_FILES_T" }
}
if {![llength $kit_dont_use]} { fail "config.mk has no DONT_USE_CELLS" }

# ----------------------------------------------------------------------------
#  Libraries per corner
# ----------------------------------------------------------------------------

set cell_libs {}
foreach {corner role} $corners {
    set files {}
    foreach flavour $flavours {
        foreach template [dict get $templates $role] {
            set path [string map [list PLACEHOLDER $flavour] $template]
            if {![file exists $path]} { fail "missing library $path" }
            lappend files $path
        }
    }
    dict set cell_libs $corner $files
}

# Macros from design.json; their only view is typical, so every corner reads it
set design [json::json2dict [read_text $design_file]]
set macros [dict get $design macros]
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    set lib [file join $lib_dir $macro.lib]
    set lef [file join $lef_dir $macro.lef]
    if {![file exists $lib]} { fail "no Liberty for macro $macro" }
    if {![file exists $lef]} { fail "no LEF for macro $macro" }
    lappend macro_libs $lib
    lappend macro_lefs $lef
}

set tech_lef [file join $lef_dir asap7_tech_1x_201209.lef]
set cell_lefs {}
set cell_gds {}
foreach flavour $flavours {
    lappend cell_lefs [file join $lef_dir asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    lappend cell_gds [file join $gds_dir asap7sc7p5t_28_${flavour}_220121a.gds]
}
foreach path [list $tech_lef {*}$cell_lefs {*}$cell_gds] {
    if {![file exists $path]} { fail "missing $path" }
}

# ----------------------------------------------------------------------------
#  Cells of the slow corner
# ----------------------------------------------------------------------------

# cell name -> {pins {..} flop 0|1 clock_gate 0|1}
set cells {}
foreach path [dict get $cell_libs SS] {
    set text [read_text $path]
    set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
    set count [expr {[llength $starts] / 2}]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $starts [expr {2 * $index}]] first
        lassign [lindex $starts [expr {2 * $index + 1}]] name_first name_last
        set name [string range $text $name_first $name_last]
        set last [expr {$index + 1 < $count ? [lindex $starts [expr {2 * $index + 2}] 0] : "end"}]
        set body [string range $text $first $last]
        set pins [lmap {match pin} [regexp -all -inline {\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $body] { set pin }]
        dict set cells $name [dict create \
            pins [lsort [lsearch -all -inline -not -regexp $pins {^(VDD|VSS)$}]] \
            flop [regexp {\n\s*ff\s*\(} $body] \
            clock_gate [regexp {clock_gating_integrated_cell} $body]]
    }
}
if {[dict size $cells] < 500} { fail "read only [dict size $cells] cells from the slow libraries" }

proc matching {patterns} {
    set found {}
    foreach name [dict keys $::cells] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    return [lsort $found]
}

# Physical cells (taps, fill) have no Liberty, only LEF
set physical {}
foreach path $cell_lefs {
    foreach {match name} [regexp -all -inline {\nMACRO\s+(\S+)} [read_text $path]] { lappend physical $name }
}

proc cell {name} {
    if {![dict exists $::cells $name] && $name ni $::physical} { fail "the kit has no cell $name" }
    return $name
}

proc suffix {flavour} { return "_ASAP7_75t_$flavour" }

# ----------------------------------------------------------------------------
#  Don't-use
# ----------------------------------------------------------------------------

# A flop is usable only if a scan flop of the same edge, drive and outputs
# exists, so that layout can swap it in place.
set no_scan_twin {}
dict for {name info} $cells {
    if {![dict get $info flop] || "SE" in [dict get $info pins]} continue
    if {![regexp {^DFF([HL])Q(N?)x(\w+)(_ASAP7_75t_\w+)$} $name -> edge inverted drive tail]} {
        lappend no_scan_twin $name
        continue
    }
    set twin SDF${edge}x$drive$tail
    set wanted [lsort [list {*}[dict get $info pins] SE SI]]
    if {![dict exists $cells $twin] || [dict get $cells $twin pins] ne $wanted} {
        lappend no_scan_twin $name
    }
}
set no_scan_twin [lsort $no_scan_twin]

set dont_use [lsort -unique [list {*}[matching $kit_dont_use] {*}$no_scan_twin]]

# SLVT is held back from synthesis, so that only timing repair brings it in
set slvt [matching [list *[suffix SL]]]

# Registers stay on the base flavour: synthesis would otherwise take RVT
# flops for leakage, and their slower clock-to-output costs logic elsewhere
set other_flops {}
dict for {name info} $cells {
    if {[dict get $info flop] && ![string match *[suffix $base] $name]} { lappend other_flops $name }
}
set dont_use_synth [lsort -unique [list {*}$dont_use {*}$slvt {*}$other_flops]]

proc usable {names} {
    set kept {}
    foreach name $names {
        if {$name ni $::dont_use} { lappend kept $name }
    }
    return $kept
}

# ----------------------------------------------------------------------------
#  Special cells
# ----------------------------------------------------------------------------

set clock_buffers [usable [lmap drive {4 8 12f 16f 24} { cell BUFx$drive[suffix $base] }]]
set clock_inverters [usable [lmap drive {5p33 8 10 16 20} { cell CKINVDCx$drive[suffix $base] }]]

# The kit bars its HB delay cells (*xp*), so hold repair uses the weakest
# buffer, slow flavour first.
set hold_cells [usable [list [cell BUFx2[suffix R]] [cell BUFx2[suffix $base]]]]
set hb_cells [matching {HB*}]

set tie_high [list [cell TIEHIx1[suffix $base]] H]
set tie_low [list [cell TIELOx1[suffix $base]] L]
set clock_gates [lsort [dict keys [dict filter $cells script {name info} { dict get $info clock_gate }]]]
set scan_flops [matching {SDF*}]

set tap_cell [cell TAPCELL[suffix $base]]
set fill_cells [lmap name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { cell $name[suffix $base] }]
set port_driver [cell BUFx2[suffix $base]]

foreach list_name {clock_buffers clock_inverters hold_cells} {
    if {![llength [set $list_name]]} { fail "no usable cell for $list_name" }
}

# ----------------------------------------------------------------------------
#  Write
# ----------------------------------------------------------------------------

file mkdir $out_dir

proc write_list {name items} {
    set channel [open [file join $::out_dir $name] w]
    foreach item $items { puts $channel $item }
    close $channel
}

foreach corner {SS FF TT} {
    write_list libs_[string tolower $corner].txt [list {*}[dict get $cell_libs $corner] {*}$macro_libs]
}
write_list macro_libs.txt $macro_libs
write_list lefs.txt [list $tech_lef {*}$cell_lefs {*}$macro_lefs]
write_list gds.txt $cell_gds
write_list dont_use.txt $dont_use
write_list dont_use_synth.txt $dont_use_synth
write_list clock_buffers.txt $clock_buffers
write_list clock_inverters.txt $clock_inverters
write_list hold_cells.txt $hold_cells
write_list tie_cells.txt [list $tie_high $tie_low]
write_list fill_cells.txt $fill_cells
write_list tap_cells.txt [list $tap_cell]

# Make and Tcl views of the same choice
set settings [list \
    TECH_LEF        $tech_lef \
    CELL_LEFS       $cell_lefs \
    MACRO_LEFS      $macro_lefs \
    CELL_GDS        $cell_gds \
    LIBS_SS         [dict get $cell_libs SS] \
    LIBS_FF         [dict get $cell_libs FF] \
    LIBS_TT         [dict get $cell_libs TT] \
    MACRO_LIBS      $macro_libs \
    DONT_USE        $dont_use \
    DONT_USE_SYNTH  $dont_use_synth \
    CLOCK_BUFFERS   $clock_buffers \
    CLOCK_INVERTERS $clock_inverters \
    HOLD_CELLS      $hold_cells \
    TIE_HIGH        $tie_high \
    TIE_LOW         $tie_low \
    TAP_CELL        $tap_cell \
    FILL_CELLS      $fill_cells \
    PORT_DRIVER     $port_driver]

set make_file [open [file join $out_dir tech.mk] w]
set tcl_file [open [file join $out_dir tech.tcl] w]
foreach {name value} $settings {
    puts $make_file [format "KIT_%-16s = %s" $name [join $value " "]]
    puts $tcl_file [format "set kit(%s) %s" $name [list $value]]
}
close $make_file
close $tcl_file

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

proc show {label value} { puts [format "  %-26s %s" $label $value] }

puts "Technology set-up from $platform"
show "cells at SS" "[dict size $cells] in [llength [dict get $cell_libs SS]] libraries"
show "macros" $macros
show "kit don't-use" "$kit_dont_use ([llength [matching $kit_dont_use]] cells)"
show "flops without scan twin" "[llength $no_scan_twin]: [lsort -unique [regsub -all {_ASAP7_75t_\w+} $no_scan_twin {}]]"
show "SLVT, synthesis only" "[llength $slvt] cells"
show "flops off the base flavour" "[llength $other_flops] cells, synthesis only"
show "don't-use, layout" "[llength $dont_use] cells"
show "don't-use, synthesis" "[llength $dont_use_synth] cells"
show "clock buffers" $clock_buffers
show "clock inverters" $clock_inverters
show "clock gates in the kit" "[llength $clock_gates] ([llength [usable $clock_gates]] usable by synthesis)"
show "scan flops" "[llength $scan_flops], used only by the scan swap"
show "hold cells" $hold_cells
show "barred delay cells" "[llength $hb_cells] HB cells"
show "tie cells" "[lindex $tie_high 0] [lindex $tie_low 0]"
show "tap cell" $tap_cell
show "fill cells" $fill_cells
show "written to" $out_dir
