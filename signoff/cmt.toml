# ------------------------------------------------------------------------------
#  cmt.toml                        commit unit sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/cmt.limits.toml", "signoff/cmt.sources.toml", "signoff/cmt.common.toml"]
design  = "design.json"

[files]
synth = "build/cmt/synth/cmt.v"
def   = "build/cmt/final/cmt.def"
gds   = "build/cmt/final/cmt.gds"
