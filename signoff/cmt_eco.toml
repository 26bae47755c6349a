# ------------------------------------------------------------------------------
#  cmt_eco.toml                    release 1.1, the ECO on release 1.0
# ------------------------------------------------------------------------------

include = ["signoff/cmt.limits.toml", "signoff/cmt.sources.toml", "signoff/cmt.common.toml",
           "signoff/cmt_eco.frozen.toml"]
design  = "build/cmt-1.1/src/design.json"

[files]
synth = "build/cmt-1.1/synth/cmt.v"
def   = "build/cmt-1.1/final/cmt.def"
gds   = "build/cmt-1.1/final/cmt.gds"

# ------------------------------------------------------------------------------
#  Targets of the ECO (specification, section 13)
# ------------------------------------------------------------------------------

[[goal]]
figure = "cells_added"
max    = 650

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 3400
