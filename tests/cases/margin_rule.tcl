# ==============================================================================
#  margin_rule.tcl                 fixed setup margins for the margin rule's cases
# ==============================================================================

proc correlation_margin {stage} {
  return [dict get {synthesis 100 place 100 cts 40 global_route 40} $stage]
}
