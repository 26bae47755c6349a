# ==============================================================================
#  margins.tcl                     setup and hold margins by stage
# ==============================================================================

# Setup margins in ps, held to the rule of specification 10.2: for global
# routing the worst loss of slack of any endpoint between the stage and
# extraction; for synthesis, placement and the clock tree the 98th
# percentile of the losses of the endpoints left with less than 200 ps after
# extraction whose worst path holds logic and no hold buffer. The margins
# came from the check runs depth-2 to depth-6 (runs/release-1.2.rst,
# section 2), and check run depth-7, this flow, lost 171.1, 186.5, 57.3 and
# 35.9 ps by the rule, within its tolerance of each. Each stage repairs to
# its margin plus the release's setup target, so that the target holds after
# extraction. The ECO stage repairs only what extraction still misses.
#
# Hold is judged at the fast corner, where extraction changes little, and
# keeps about 3 ps more than the parent's allowance of 6 ps. Synthesis and
# placement repair no hold.
#
#   stage        setup   hold
foreach {stage setup hold} {
  synthesis     179       -
  place         187       -
  cts            62      12
  global_route   42       9
  eco             5       8
} {
  set stage_margin($stage,setup) $setup
  set stage_margin($stage,hold)  $hold
}

set setup_target 30

# The margin itself, which the stage margin correlation holds endpoints to
proc correlation_margin {stage} {
  return $::stage_margin($stage,setup)
}

# What each stage's repair aims at
proc setup_margin {stage} {
  if {$stage eq "eco"} {
    return $::stage_margin(eco,setup)
  }
  return [expr {$::stage_margin($stage,setup) + $::setup_target}]
}

proc hold_margin {stage} {
  return $::stage_margin($stage,hold)
}

# Detailed routing starts only from global routes that come this close, in ps
set route_gate(setup) -15
set route_gate(hold)  -5
