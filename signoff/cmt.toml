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
#  Ports outside the locked budgets
# ------------------------------------------------------------------------------

# Clock roots
[[timing.port]]
name   = "clk_core"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "hclk"
driver = "BUFx2_ASAP7_75t_L"

# Fabric reset, released synchronously and timed as an AHB input
[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.0]
driver   = "BUFx2_ASAP7_75t_L"

# Asynchronous core reset and static test controls
[[timing.port]]
name   = "rst_core_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "scan_en"
driver = "BUFx2_ASAP7_75t_L"

# Scan chains, 40% of the period of the chain's clock in every mode
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4

# Functional ports during shift, held by the tester, 40% of the period
[[timing.port]]
name       = "rn_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4

[[timing.port]]
name      = "cp_*"
modes     = ["shift"]
input_pct = [0, 40]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name       = "fr_*"
modes      = ["shift"]
output_pct = [0, 40]
load_ff    = 4

[[timing.port]]
name      = "irq_*"
modes     = ["shift"]
input_pct = [0, 40]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name       = "ahb_*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4

[[timing.port]]
name      = "hresetn"
modes     = ["shift"]
input_pct = [0, 40]
driver    = "BUFx2_ASAP7_75t_L"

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
