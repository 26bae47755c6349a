# ------------------------------------------------------------------------------
#  cmt.toml                        commit unit sign-off configuration
# ------------------------------------------------------------------------------

include = ["signoff/cmt.limits.toml", "signoff/cmt.sources.toml"]
design  = "design.json"

# The port census of the timing audit reads some 1,900 ports against
# extracted parasitics, which takes over an hour a mode at the slow corner
patience = 4

[files]
synth = "build/cmt/synth/cmt.v"
def   = "build/cmt/final/cmt.def"
gds   = "build/cmt/final/cmt.gds"

# ------------------------------------------------------------------------------
#  Benches beside the testbench of design.json
# ------------------------------------------------------------------------------

# A second completion with a fault or a restart to a done entry in the cycle
# before it would retire or be decided for a serialize recovery ("Commit
# unit: interface", sections 2.5 and 3.1)
[[extra_bench]]
top       = "completion_stop_tb"
files     = ["model/fakeregfile_128x64.sv", "model/fakeram7_64x256.sv", "tests/completion_stop_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+episodes=20"]

# Two one-line faults in the head window's row of each bank, which the
# testbench of design.json does not catch; the bench above must fail on each
[[fault]]
name    = "row_after_down"
patch   = "tests/faults/row_after_down.patch"
command = "make extra-benches"
says    = "whose completion with a fault or restart was at the ports"

[[fault]]
name    = "resume_row_half"
patch   = "tests/faults/resume_row_half.patch"
command = "make extra-benches"
says    = "whose completion with a fault or restart was at the ports"

# The serialize decision without the captured completion, and with the
# captured fault alone; the bench above must fail on each
[[fault]]
name    = "serialize_unheld"
patch   = "tests/faults/serialize_unheld.patch"
command = "make extra-benches"
says    = "whose completion with a fault or restart was at the ports"

[[fault]]
name    = "serialize_fault_only"
patch   = "tests/faults/serialize_fault_only.patch"
command = "make extra-benches"
says    = "whose completion with a fault or restart was at the ports"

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
#  Crossings
# ------------------------------------------------------------------------------

# Handshake levels, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.u_crossing.request", "u_ahb_slave.u_crossing.acknowledge",
          "u_ahb_slave.u_crossing.core_armed", "u_ahb_slave.u_crossing.core_down_seen"]
reason = "request and acknowledge of the four-phase handshake, the core-armed level and its echo"

# Request held on hclk while the request level is high
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.u_crossing.held_write", "u_ahb_slave.u_crossing.held_addr",
          "u_ahb_slave.u_crossing.held_wdata"]
reason = "captured on clk_core only when the synchronized request starts an access"

# Response held on clk_core while the acknowledge is high
[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.u_crossing.response_rdata", "u_ahb_slave.u_crossing.response_error"]
reason = "taken on hclk only when the synchronized acknowledge completes the access"

# Core reset, released through the synchronizer
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync.stage"]
modes  = ["func"]
reason = "asynchronous core reset into the reset synchronizer"

# Core reset asserted at once through the synchronizer's clear
[[crossing]]
scheme = "other"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "reaches the synchronous resets and clock-gate enables at once; it is held for two clk_core edges or more, and the release is synchronous"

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

# ------------------------------------------------------------------------------
#  Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "IDLE and BUSY get the same zero-wait OKAY and NONSEQ and SEQ the same access, so the slave reads only bit 1 of HTRANS"

# ------------------------------------------------------------------------------
#  Targets of release 1.2 (specification, section 14.3)
# ------------------------------------------------------------------------------

[[goal]]
figure = "cell_area_um2"
max    = 6300

[[goal]]
figure = "power_mw"
max    = 63.0

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.030

# The parent's hold allowance (integration notes, section 3)
[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.006

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.006

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0.006
