# ==============================================================================
#  finish.tcl                      checks, extraction and final views
# ==============================================================================

source $::env(FLOW_DIR)/backend.tcl
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
#  Fill and checks
# ------------------------------------------------------------------------------

# Gaps left after routing
filler_placement [fill_masters 1]
global_connect
check_placement

foreach net {VDD VSS} {
  check_power_grid -net $net
}
set antenna_violations [check_antennas -report_file $result/antenna.rpt]
drt::check_drc -output_file $result/drc.rpt
set file [open $result/drc.rpt]
set drc_violations [regexp -all -line {^violation type} [read $file]]
close $file
set file [open $result/summary.txt a]
puts $file "finish         router DRC $drc_violations, antenna $antenna_violations"
close $file

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches
write_db $result/cmt.odb
write_def $result/cmt.def
write_verilog -remove_cells [fill_masters] $result/cmt.v

# ------------------------------------------------------------------------------
#  Extracted timing
# ------------------------------------------------------------------------------

# With the platform's via resistance, as sign-off extracts. The port
# budgets take the register pin nearest the mean clock arrival when the
# constraints are read, so the parasitics come first.
set_cut_resistance
extract_parasitics -ext_model_file $extraction_rules
write_spef $result/cmt.spef
read_spef $result/cmt.spef
read_constraints
read_spef $result/cmt.spef

stage_report finish
stage_paths finish
report_design_area
