# ------------------------------------------------------------------------------
#  cmt.toml                        commit unit sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/cmt.limits.toml"
design  = "design.json"

[files]
synth = "build/cmt/synth/cmt.v"
def   = "build/cmt/final/cmt.def"
gds   = "build/cmt/final/cmt.gds"

# ------------------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["model/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"
