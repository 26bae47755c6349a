# ==============================================================================
#  margin_stage.tcl                setup slack of every endpoint at one stage
# ==============================================================================

# STAGE cts or global_route reads that stage's database under the flow's own
# set-up (FLOW_DIR/backend.tcl, which reads STAGE_DB), so the wires are
# estimated as the flow estimated them. STAGE extracted reads a routed DEF_FILE
# and extracts it afresh, or takes SPEF_FILE.

source $::env(CHECKS_DIR)/layout.tcl
check_env {STAGE OUT_FILE}

switch $::env(STAGE) {
  cts -
  global_route {
    check_env {FLOW_DIR STAGE_DB RESULT_DIR}
    if {![file readable $::env(STAGE_DB)]} {
      check_fail "cannot run: no database $::env(STAGE_DB)"
    }
    file mkdir $::env(RESULT_DIR)
    source $::env(FLOW_DIR)/backend.tcl
    set ::clock_tree_built 1
    read_constraints

    # The flow leaves the scan enable free, the check times functional mode.
    # The flow's files set a global named stage, so the environment decides.
    set_case_analysis 0 [get_ports scan_en]
    if {$::env(STAGE) eq "cts"} {
      estimate_parasitics -placement
    } else {
      estimate_parasitics -global_routing
    }
  }
  extracted {
    check_env {DEF_FILE SDC_FILE}
    read_layout $::env(DEF_FILE)
    read_timing $::env(SDC_FILE)
    if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
      read_spef $::env(SPEF_FILE)
    } elseif {[routed [ord::get_db_block]]} {
      extract_for_timing extracted
    } else {
      check_fail "cannot run: $::env(DEF_FILE) is not routed and no SPEF_FILE is given"
    }
  }
  default {
    check_fail "cannot run: unknown stage $::env(STAGE)"
  }
}

# ------------------------------------------------------------------------------
#  Endpoint slacks, the worst over the loaded corners
# ------------------------------------------------------------------------------

set stream [open $::env(OUT_FILE) w]
set count 0
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    continue
  }
  puts $stream "[get_full_name $pin] $slack"
  incr count
}
close $stream
if {$count == 0} {
  check_fail "no constrained endpoint at stage $::env(STAGE)"
}
report_worst_slack -max
puts "$count endpoints at stage $::env(STAGE) written to $::env(OUT_FILE)"
