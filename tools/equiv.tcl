# ============================================================================
#  equiv.tcl                      eqcheck job of a netlist against the RTL
# ============================================================================
#
# tclsh tools/equiv.tcl WORK NETLIST SYNTH_DIR synth|placed TECH THREADS WALL_S RTL_FILES..

if {[llength $argv] < 8} {
    puts stderr "usage: tclsh equiv.tcl WORK NETLIST SYNTH_DIR synth|placed TECH THREADS WALL_S RTL_FILES.."
    exit 2
}
set sources [lassign $argv work netlist synth_dir kind tech_dir threads wall]
if {$kind ni {synth placed}} {
    puts stderr "equiv: kind must be synth or placed, not $kind"
    exit 2
}
source [file join $tech_dir tech.tcl]
set libraries [list {*}$kit(LIBS_SS) {*}$kit(MACRO_LIBS)]

foreach path [list $netlist [file join $synth_dir reference.v] [file join $synth_dir stages]] {
    if {![file exists $path]} {
        puts stderr "equiv: missing $path"
        exit 1
    }
}

file delete -force $work
file mkdir [file join $work in]
set inputs [file join $work in]

# ----------------------------------------------------------------------------
#  Reference and netlist
# ----------------------------------------------------------------------------

if {$kind eq "synth"} {
    file copy [file join $synth_dir reference.v] [file join $synth_dir reference.v.boxes] $inputs
    file copy $netlist [file join $inputs netlist.v]
} else {
    # The chains are stitched in layout, so the scan outputs leave both sides
    set command [list gatesyn ref --top cmt --remove-port scan_out -o [file join $inputs reference.v]]
    foreach library $libraries { lappend command --lib $library }
    if {[catch {exec {*}$command {*}$sources 2>@stderr} message]} {
        puts stderr "equiv: the reference failed: $message"
        exit 1
    }

    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    set header_end [string first ";" $text [string first "module cmt" $text]]
    set header [string range $text 0 $header_end]
    regsub {,\s*scan_out\s*(?=[,)])|scan_out\s*,\s*} $header "" header
    set body [string range $text [expr {$header_end + 1}] end]
    regsub {output\s+(\[15:0\]\s+)?scan_out\s*;} $body {wire \1scan_out;} body
    set channel [open [file join $inputs netlist.v] w]
    puts -nonewline $channel $header$body
    close $channel
}
file copy [file join $synth_dir stages] [file join $inputs stages]

# ----------------------------------------------------------------------------
#  Job
# ----------------------------------------------------------------------------

proc quoted {items} { return "\[[join [lmap item $items { string cat ' $item ' }] {, }]\]" }

set job {
    "input_paths:"
    "  - ['in/reference.v', 'in/reference.v.boxes']"
    "  - ['in/netlist.v', 'in/reference.v.boxes']"
    "verilog_design1_top: 'cmt'"
    "verilog_design2_top: 'cmt'"
    "mode: replace"
    "golden_x: free"
    "coarse_cells: true"
    "clock: ['clk_core', 'hclk']"
    "control_rule: off"
    "hints: ['in/stages']"
    "report_json: 'report.json'"
    "log_file: 'equiv.log'"
}
lappend job "liberty_files: [quoted $libraries]" "threads: $threads" "budget_wall_s: $wall"
if {$kind eq "placed"} {
    lappend job "constants: {scan_en: 0, test_mode: 0}"
    lappend job "ignored_cells: [quoted {TAPCELL* FILLER* DECAP*}]"
}
set channel [open [file join $work job.yaml] w]
puts $channel [join $job "\n"]
close $channel

# ----------------------------------------------------------------------------
#  Run
# ----------------------------------------------------------------------------

cd $work
set status [catch {exec eqcheck --config job.yaml > run.log 2>@1} message options]
set code 0
if {$status} {
    set code 5
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} { set code [lindex $error_code 2] }
}

set verdict "no verdict"
set channel [open run.log r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {Verdict: (.*)$} $line -> text]} { set verdict $text }
}
close $channel
puts "equivalence of [file tail $netlist] ($kind): exit $code, [string range $verdict 0 400]"
exit $code
