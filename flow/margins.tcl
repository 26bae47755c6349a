# ==============================================================================
#  margins.tcl                     setup and hold margins by stage
# ==============================================================================

# Slack in ps that each repair aims past zero. Hold is judged at the fast
# corner, where extraction changes little. Synthesis and placement repair no
# hold, so they have no hold margin. Hold keeps about 6 ps more than the
# block itself needs, because a parent's flat timing can read hold inside a
# block 4 to 6 ps worse than the block alone.
#
#   stage        setup   hold
foreach {stage setup hold} {
  synthesis     407       -
  place         224       -
  cts           145      14
  global_route   27      11
  eco             5       9
} {
  set stage_margin($stage,setup) $setup
  set stage_margin($stage,hold)  $hold
}

proc setup_margin {stage} {
  return $::stage_margin($stage,setup)
}

proc hold_margin {stage} {
  return $::stage_margin($stage,hold)
}

# Detailed routing starts only from global routes that come this close, in ps
set route_gate(setup) -15
set route_gate(hold)  -5
