# ============================================================================
#  synth.tcl                      gatesyn script for the cmt netlist
# ============================================================================
#
# gatesyn tools/synth.tcl TECH_DIR OUT_DIR SDC MARGINS RTL_FILES..

if {[llength $argv] < 5} {
    puts stderr "usage: gatesyn tools/synth.tcl TECH_DIR OUT_DIR SDC MARGINS RTL_FILES.."
    exit 2
}
set sources [lassign $argv tech_dir out_dir sdc_file margin_file]
source [file join $tech_dir tech.tcl]
source $margin_file
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
#  Libraries
# ----------------------------------------------------------------------------

# Slow corner, cells first, since the first library sets ps and fF
read_liberty {*}$kit(LIBS_SS) {*}$kit(MACRO_LIBS)
set_dont_use $kit(DONT_USE_SYNTH)

# The reset synchronizer asserts asynchronously and is left out of the scan
# chains, so it alone may take the kit's only flop with a clear. The check
# after the build keeps every other register on a scan-capable flop.
set reset_flop DFFASRHQNx1_ASAP7_75t_L
unset_dont_use $reset_flop
set_tie_cells -high $kit(TIE_HIGH) -low $kit(TIE_LOW)

# Port budgets count from the registers' mean clock arrival (a reference
# pin once the tree is built), so the tree adds no depth at the ports
set_layout_estimate -figures {latency 0}

read_lef $kit(TECH_LEF) {*}$kit(CELL_LEFS) {*}$kit(MACRO_LEFS)
flow_source [file join $env(FLOW_HOME) platforms asap7 setRC.tcl]

# ----------------------------------------------------------------------------
#  Design and register rules
# ----------------------------------------------------------------------------

read_rtl -top cmt {*}$sources

# Registers pair by name with the RTL, for the sign-off rtl check, and none
# holds its complement, for the equivalence check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

write_reference [file join $out_dir reference.v]

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis keeps one required time per pin, so the 1111 ps crossing bound
# would also hold the hclk paths into a synchronizer or a held-data flop to
# it. The crossings are cut here instead; they start and end at flops, and
# layout and sign-off keep the bound.
set_false_path -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -from [get_clocks clk_core] -to [get_clocks hclk]

# The flow's setup margin of synthesis, on every path. It is taken off
# after the build, so the reports give the slack against the clocks alone.
set setup_margin [setup_margin synthesis]
set_path_margin $setup_margin -to [all_clocks]
puts "setup margin $setup_margin ps"

# Clock gates of the RTL stay, also those that are always on
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} { set_dont_touch $clock_gates }

# ----------------------------------------------------------------------------
#  Build
# ----------------------------------------------------------------------------

synthesize -effort high -stages [file join $out_dir stages]
set_path_margin 0 -to [all_clocks]

set stray {}
foreach cell [get_cells -hierarchical -filter "ref_name == $reset_flop"] {
    set name [get_full_name $cell]
    if {![string match u_reset_sync* $name]} { lappend stray $name }
}
if {[llength $stray]} {
    puts stderr "synth: flops without a scan twin outside the reset synchronizer: $stray"
    exit 1
}

write_netlist [file join $out_dir cmt.v]
write_register_record [file join $out_dir registers.tsv]

report_results > [file join $out_dir results.txt]
report_cell_usage -flat > [file join $out_dir cells.txt]
report_estimate -path_count 4 > [file join $out_dir estimate.txt]
report_checks -path_count 20 > [file join $out_dir paths.txt]

# Setup slack of every timed endpoint as synthesis sees it, with ideal
# clocks and wires by fan-out, for the margin correlation
set stream [open [file join $out_dir endpoint_slack.txt] w]
puts $stream "# setup slack in ps by endpoint, ideal clocks, wires by fan-out"
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {abs($slack) < 1e9} {
        puts $stream [format "%s %.3f" [get_full_name $pin] $slack]
    }
}
close $stream
report_results
