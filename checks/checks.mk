# ==============================================================================
#  checks.mk                       the project's own checks and their bad cases
# ==============================================================================

CHECKS_BUILD  = build/checks
OPENROAD      = openroad
CASES         = tests/cases

# ------------------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------------------

# The routed layout once it exists, else the placed one

FLOORPLAN_DEF ?= $(BUILD)/floorplan/cmt.def
PLACED_DEF    ?= $(BUILD)/place/cmt.def
CHAINS_FILE   ?= $(BUILD)/cts/chains.txt
SYNTH_SLACKS  ?= $(BUILD)/synth/endpoint_slack.txt
SYNTH_NETLIST ?= $(BUILD)/synth/cmt.v
PLACE_DB      ?= $(BUILD)/place/cmt.odb
CTS_DB        ?= $(BUILD)/cts/cmt.odb
GRT_DB        ?= $(BUILD)/route/global_route.odb
FINISH_DEF    ?= $(BUILD)/finish/cmt.def
FINISH_SPEF   ?=
ROUTED_DEF    ?= $(BUILD)/final/cmt.def
FINAL_SPEF    ?=
LAYOUT_DEF    ?= $(firstword $(wildcard $(ROUTED_DEF)) $(PLACED_DEF))
SCAN_NETLIST  ?= $(firstword $(wildcard $(BUILD)/final/cmt.v) $(BUILD)/place/cmt.v)
MARGINS       ?= flow/margins.tcl

SIM_MODELS    = model/fakeregfile_128x64.sv model/fakeram7_64x256.sv
LAYER_RC      = flow/layer_rc.tcl

# ------------------------------------------------------------------------------
#  Limits
# ------------------------------------------------------------------------------

SLVT_LIMIT_PCT       = 25
PLAN_UTILIZATION_PCT = 50
PLAN_TOLERANCE_PCT   = 2.5
RC_LIMIT_PCT         = 5
RC_MIN_SHARE_PCT     = 1

# No target binds the whole tree, so skew is held to a tenth of each period
SKEW_LIMIT_PCT       = 10

# SRAM clocks arrive early by the lead, against the mean of the register
# clock pins of their clock, so the tree meets most of the hold of the SRAM
# inputs instead of hold buffers. The lead follows the depth of the
# register tree, so it is held to a window at SS: at least 30 ps for the
# hold and at most 130 ps for the SRAM input setup (specification,
# section 14)
SRAM_LEAD_PS           = 80
SRAM_LEAD_TOLERANCE_PS = 50

# ------------------------------------------------------------------------------
#  Runs
# ------------------------------------------------------------------------------

CHECK_ENV    = CHECKS_DIR=$(CURDIR)/checks TECH_DIR=$(CURDIR)/$(TECH) THREADS=$(TOOL_THREADS) \
               WORK_DIR=$(CURDIR)/$(CHECKS_BUILD)

# A DEF is read by OpenROAD, a database of the flow by the router
LAYOUT_CHECK = $(CHECK_ENV) $(OPENROAD) -no_init -threads $(TOOL_THREADS) -exit
FLOW_CHECK   = $(CHECK_ENV) $(PNR) -threads $(TOOL_THREADS) -exit

# $(call run_check,LOG,COMMAND) shows the check's own lines and keeps the log
define run_check
	@mkdir -p $(dir $(CHECKS_BUILD)/$(1))
	@$(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	    grep -v -E '^\[(INFO|WARNING) |^(OpenROAD |Features |This program |Components )' $(CHECKS_BUILD)/$(1).log; \
	    exit $$status
endef

# $(call expect_fail,LOG,COMMAND,PATTERN) passes only if the check fails for its reason
define expect_fail
	@mkdir -p $(CHECKS_BUILD)
	@if $(2) > $(CHECKS_BUILD)/$(1).log 2>&1; then \
	    echo "$(1): the bad input passed, see $(CHECKS_BUILD)/$(1).log"; exit 1; \
	fi
	@grep -q -E '$(3)' $(CHECKS_BUILD)/$(1).log \
	    || { echo "$(1): failed for another reason, see $(CHECKS_BUILD)/$(1).log"; exit 1; }
	@grep -E '^(FIGURE|FAIL) ' $(CHECKS_BUILD)/$(1).log
	@echo "$(1): failed on its bad input"
endef

CHECKS     = check-scan-shift check-reset-x check-slvt check-utilization check-clock-skew \
             check-rc-correlation check-margin-correlation check-pins
BAD_CHECKS = $(addsuffix -bad,$(CHECKS)) check-margin-settled-bad check-margin-class-bad check-clock-skew-sram-bad

.PHONY: checks checks-bad layer-rc check-clock-skew-cts $(CHECKS) $(BAD_CHECKS)

checks: $(CHECKS) check-clock-skew-cts

checks-bad: $(BAD_CHECKS)

# ------------------------------------------------------------------------------
#  Scan shift
# ------------------------------------------------------------------------------

SCAN_SHIFT = tclsh checks/scan_shift.tcl $(SCAN_NETLIST) $(CHAINS_FILE)

check-scan-shift:
	$(call run_check,scan_shift,$(SCAN_SHIFT) $(CHECKS_BUILD)/scan_shift $(TECH) $(TOOL_THREADS) "$(SIM_MODELS)")

# One flop of chain 3 has its scan input tied low
check-scan-shift-bad:
	$(call expect_fail,scan_shift_bad,$(SCAN_SHIFT) $(CHECKS_BUILD)/scan_shift_bad $(TECH) $(TOOL_THREADS) \
	    "$(SIM_MODELS)" $(CASES)/scan_stuck_flop.txt,^FAIL  1 of 16 chains)

# ------------------------------------------------------------------------------
#  Four-state reset
# ------------------------------------------------------------------------------

RESET_X = SIM_RUN="$(SIM_RUN)" tclsh checks/reset_x.tcl

check-reset-x:
	$(call run_check,reset_x,$(RESET_X) $(CHECKS_BUILD)/reset_x $(TECH) $(SCAN_NETLIST) $(CHAINS_FILE) \
	    "$(SIM_MODELS)" "$(RTL_FILES)")

# The redirect PC loses its reset in a copy of the RTL
check-reset-x-bad:
	$(call expect_fail,reset_x_bad,$(RESET_X) $(CHECKS_BUILD)/reset_x_bad $(TECH) $(SCAN_NETLIST) $(CHAINS_FILE) \
	    "$(SIM_MODELS)" "$(RTL_FILES)" $(CASES)/reset_x_lost_reset.txt,rtl +fr_redirect_pc +48 bits unknown)

# ------------------------------------------------------------------------------
#  SLVT share and utilization
# ------------------------------------------------------------------------------

check-slvt:
	$(call run_check,slvt,DEF_FILE=$(LAYOUT_DEF) LIMIT_PCT=$(SLVT_LIMIT_PCT) $(LAYOUT_CHECK) checks/slvt_share.tcl)

# Twelve SLVT buffers and two LVT flops
check-slvt-bad:
	$(call expect_fail,slvt_bad,DEF_FILE=$(CASES)/small_block.def LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	    $(LAYOUT_CHECK) checks/slvt_share.tcl,above the limit)

check-utilization:
	$(call run_check,utilization_floorplan,DEF_FILE=$(FLOORPLAN_DEF) PLAN_PCT=$(PLAN_UTILIZATION_PCT) \
	    TOLERANCE_PCT=$(PLAN_TOLERANCE_PCT) $(LAYOUT_CHECK) checks/utilization.tcl)
	$(call run_check,utilization_layout,DEF_FILE=$(LAYOUT_DEF) $(LAYOUT_CHECK) checks/utilization.tcl)

# Fourteen cells in a core of 233 um2, taken as a floorplan
check-utilization-bad:
	$(call expect_fail,utilization_bad,DEF_FILE=$(CASES)/small_block.def PLAN_PCT=$(PLAN_UTILIZATION_PCT) \
	    TOLERANCE_PCT=$(PLAN_TOLERANCE_PCT) $(LAYOUT_CHECK) checks/utilization.tcl,is not within)

# ------------------------------------------------------------------------------
#  Clock skew and insertion delay
# ------------------------------------------------------------------------------

# $(call skew_env,LEAD)
skew_env = SDC_FILE=constraints/func.sdc RC_FILE=$(LAYER_RC) LIMIT_PCT=$(SKEW_LIMIT_PCT) \
           SRAM_LEAD_PS=$(1) SRAM_LEAD_TOLERANCE_PS=$(SRAM_LEAD_TOLERANCE_PS)
SKEW_ENV = $(call skew_env,$(SRAM_LEAD_PS))

# At SS, and at TT and FF for the SRAM lead at each corner
check-clock-skew:
	$(call run_check,clock_skew,DEF_FILE=$(ROUTED_DEF) SPEF_FILE=$(FINAL_SPEF) $(SKEW_ENV) \
	    $(LAYOUT_CHECK) checks/clock_skew.tcl)
	$(call run_check,clock_skew_TT,CORNER=TT DEF_FILE=$(ROUTED_DEF) SPEF_FILE=$(FINAL_SPEF) $(SKEW_ENV) \
	    $(LAYOUT_CHECK) checks/clock_skew.tcl)
	$(call run_check,clock_skew_FF,CORNER=FF DEF_FILE=$(ROUTED_DEF) SPEF_FILE=$(FINAL_SPEF) $(SKEW_ENV) \
	    $(LAYOUT_CHECK) checks/clock_skew.tcl)

# The tree as built, before routing, from the flow's own database
check-clock-skew-cts:
	$(call run_check,clock_skew_cts,DEF_FILE=$(CTS_DB) $(SKEW_ENV) $(FLOW_CHECK) checks/clock_skew.tcl)

# The second flop's clock passes twelve more buffers than the first's
check-clock-skew-bad:
	$(call expect_fail,clock_skew_bad,DEF_FILE=$(CASES)/small_block.def SDC_FILE=$(CASES)/small_block.sdc \
	    RC_FILE=$(LAYER_RC) LIMIT_PCT=$(SKEW_LIMIT_PCT) SRAM_LEAD_PS=$(SRAM_LEAD_PS) \
	    SRAM_LEAD_TOLERANCE_PS=$(SRAM_LEAD_TOLERANCE_PS) $(LAYOUT_CHECK) checks/clock_skew.tcl,clk_core skew .* above)

# The routed block held to an SRAM lead of 200 ps, a stage more than its
# SRAM branch can give
check-clock-skew-sram-bad:
	$(call expect_fail,clock_skew_sram_bad,DEF_FILE=$(ROUTED_DEF) SPEF_FILE=$(FINAL_SPEF) $(call skew_env,200) \
	    $(LAYOUT_CHECK) checks/clock_skew.tcl,SRAM lead outside 200.0)

# ------------------------------------------------------------------------------
#  Layer RC correlation
# ------------------------------------------------------------------------------

RC_ENV = LIMIT_PCT=$(RC_LIMIT_PCT) MIN_SHARE_PCT=$(RC_MIN_SHARE_PCT)

check-rc-correlation:
	$(call run_check,rc_correlation,DEF_FILE=$(ROUTED_DEF) MODE=compare TABLE_FILE=$(LAYER_RC) $(RC_ENV) \
	    $(LAYOUT_CHECK) checks/rc_correlation.tcl)

# Writes the layer RC table from this block's routed layout
layer-rc:
	$(call run_check,layer_rc,DEF_FILE=$(ROUTED_DEF) MODE=derive TABLE_FILE=$(LAYER_RC) $(RC_ENV) \
	    $(LAYOUT_CHECK) checks/rc_correlation.tcl)

# One value of resistance and capacitance for every layer, one resistance for
# every via
check-rc-correlation-bad:
	$(call expect_fail,rc_correlation_bad,DEF_FILE=$(ROUTED_DEF) MODE=compare TABLE_FILE=$(CASES)/layer_rc_uniform.tcl \
	    $(RC_ENV) $(LAYOUT_CHECK) checks/rc_correlation.tcl,estimate off extraction)

# ------------------------------------------------------------------------------
#  Setup margin by stage
# ------------------------------------------------------------------------------

MARGIN_DIR   = $(CHECKS_BUILD)/margin
MARGIN_FLOW  = $(LAYOUT_ENV) RESULT_DIR=$(CURDIR)/$(MARGIN_DIR)/flow $(FLOW_CHECK) checks/margin_stage.tcl

MARGIN_STAGES = synthesis place cts global_route

# Slacks of each stage, as synthesis wrote them and under the flow's set-up,
# then after a fresh extraction. The reference is the routed layout before
# the ECO stage, since its repair can lift an endpoint that escaped.
check-margin-correlation:
	@rm -rf $(MARGIN_DIR)
	$(call run_check,margin/synthesis,STAGE=synthesis SLACK_FILE=$(SYNTH_SLACKS) NETLIST=$(SYNTH_NETLIST) \
	    OUT_FILE=$(MARGIN_DIR)/synthesis.txt $(LAYOUT_CHECK) checks/margin_stage.tcl)
	$(call run_check,margin/place,STAGE=place STAGE_DB=$(CURDIR)/$(PLACE_DB) OUT_FILE=$(MARGIN_DIR)/place.txt $(MARGIN_FLOW))
	$(call run_check,margin/cts,STAGE=cts STAGE_DB=$(CURDIR)/$(CTS_DB) OUT_FILE=$(MARGIN_DIR)/cts.txt $(MARGIN_FLOW))
	$(call run_check,margin/global_route,STAGE=global_route STAGE_DB=$(CURDIR)/$(GRT_DB) \
	    OUT_FILE=$(MARGIN_DIR)/global_route.txt $(MARGIN_FLOW))
	$(call run_check,margin/extracted,STAGE=extracted DEF_FILE=$(FINISH_DEF) SDC_FILE=constraints/func.sdc \
	    SPEF_FILE=$(FINISH_SPEF) OUT_FILE=$(MARGIN_DIR)/extracted.txt $(LAYOUT_CHECK) checks/margin_stage.tcl)
	$(call run_check,margin_correlation,tclsh checks/margin_correlation.tcl $(MARGINS) $(MARGIN_DIR)/extracted.txt \
	    $(foreach stage,$(MARGIN_STAGES),$(stage)=$(MARGIN_DIR)/$(stage).txt))

# One endpoint over the margin at global routing fails by 5 ps after extraction
check-margin-correlation-bad:
	$(call expect_fail,margin_correlation_bad,tclsh checks/margin_correlation.tcl $(MARGINS) \
	    $(CASES)/margin_extracted.txt global_route=$(CASES)/margin_grt.txt,endpoints that meet their stage.s margin fail)

# An endpoint loses 100 ps from global routing, far past the margin, and
# keeps its slack: no escape, but the margin is not settled
check-margin-settled-bad:
	$(call expect_fail,margin_settled_bad,tclsh checks/margin_correlation.tcl $(MARGINS) \
	    $(CASES)/margin_loose_extracted.txt global_route=$(CASES)/margin_loose_grt.txt,global_route lie outside the tolerance)

# The margin rule's bad cases need no layout, so CI runs them too
CI_CHECKS += check-margin-correlation-bad check-margin-settled-bad check-margin-class-bad

# At placement a logic endpoint loses 60 ps against a margin of 100 and a
# wire endpoint 100 ps: the rule counts the logic endpoint alone, so the
# margin is not settled
check-margin-class-bad:
	$(call expect_fail,margin_class_bad,tclsh checks/margin_correlation.tcl $(CASES)/margin_rule.tcl \
	    $(CASES)/margin_class_extracted.txt place=$(CASES)/margin_class_place.txt,place lie outside the tolerance)

# ------------------------------------------------------------------------------
#  Outline and pins
# ------------------------------------------------------------------------------

# The outline and every pin (shape, layer, place and order) must equal the
# table written from release 1.1's final DEF by checks/pin_table.py
PIN_CHECK = $(PYTHON) checks/pin_table.py

# The placed DEF at least, so that CI runs it after placement
check-pins: $(PLACED_DEF)
	$(call run_check,pins,$(PIN_CHECK) $(LAYOUT_DEF) --against $(PIN_TABLE))

# The same layout with one north pin moved 54 nm east
check-pins-bad: $(PLACED_DEF)
	@mkdir -p $(CHECKS_BUILD)
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    print(re.sub(r"(- rn_ckpt_valid .*?PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 54), \
	    text, count=1, flags=re.S), end="")' $(LAYOUT_DEF) > $(CHECKS_BUILD)/pins_moved.def
	! cmp -s $(LAYOUT_DEF) $(CHECKS_BUILD)/pins_moved.def
	$(call expect_fail,pins_bad,$(PIN_CHECK) $(CHECKS_BUILD)/pins_moved.def --against $(PIN_TABLE),rows of the outline and pins differ)

# ------------------------------------------------------------------------------
#  Worst paths and hold buffers
# ------------------------------------------------------------------------------

# A report, not a check: it fails only when it cannot run, for instance on a
# missing layout, netlist or part, or when no path is found.

FINAL_NETLIST ?= $(BUILD)/final/cmt.v
PATHS_DIR      = $(CHECKS_BUILD)/paths
PATHS_REPORT   = $(BUILD)/reports/paths.txt
PATHS_SPEF     = $(or $(FINAL_SPEF),$(CHECKS_BUILD)/paths.spef)

# The hold repair names its buffers holdN
PATHS_ENV = DEF_FILE=$(ROUTED_DEF) NETLIST_FILE=$(FINAL_NETLIST) HOLD_PREFIX=hold

# $(call path_session,MODE,CORNER,CHECK,SPEF)
define path_session
	$(call run_check,paths/$(3)_$(2)_$(1),$(PATHS_ENV) SDC_FILE=constraints/$(1).sdc MODE=$(1) CORNER=$(2) \
	    CHECK=$(3) SPEF_FILE=$(4) OUT_FILE=$(PATHS_DIR)/$(3)_$(2)_$(1).txt BUFFER_FILE=$(PATHS_DIR)/buffers_$(1).tsv \
	    $(LAYOUT_CHECK) checks/paths.tcl)
endef

.PHONY: path-report path-report-bad path-report-limits-bad

# Targets of release 1.2 for the hold-buffer census (specification, 14.3)
HOLD_LIMITS = {flop -> SRAM input} 540 {flop -> scan input} 690 {input port -> flop D} 3532 all 4800

# Setup at SS extracts the layout, hold at FF reads that extraction
path-report:
	@rm -rf $(PATHS_DIR) $(PATHS_REPORT)
	@mkdir -p $(PATHS_DIR) $(dir $(PATHS_REPORT))
	$(call path_session,func,SS,setup,$(FINAL_SPEF))
	$(call path_session,func,FF,hold,$(PATHS_SPEF))
	$(call path_session,shift,FF,hold,$(PATHS_SPEF))
	HOLD_LIMITS='$(HOLD_LIMITS)' tclsh checks/paths_report.tcl $(PATHS_REPORT) $(PATHS_DIR) func func shift

# The same census held to a target of ten buffers on scan hops
path-report-limits-bad:
	$(call expect_fail,paths_limits_bad,HOLD_LIMITS='{flop -> scan input} 10' tclsh checks/paths_report.tcl \
	    $(CHECKS_BUILD)/paths_limits_bad.txt $(PATHS_DIR) func func shift,hold-buffer counts above their target)

# A missing layout must stop the report
path-report-bad:
	$(call expect_fail,paths_bad,$(PATHS_ENV) DEF_FILE=$(CASES)/no_such_layout.def SDC_FILE=constraints/func.sdc \
	    MODE=func CORNER=SS CHECK=setup OUT_FILE=$(CHECKS_BUILD)/paths_bad.txt $(LAYOUT_CHECK) checks/paths.tcl,cannot run: no layout)

# ------------------------------------------------------------------------------
#  Datasheet tables
# ------------------------------------------------------------------------------

# The layer RC and stage margin tables of the datasheet, from the logs of the
# two correlation checks above. DATASHEET_RUN names the run they come from.
DATASHEET_RUN ?=

.PHONY: datasheet-tables

datasheet-tables:
	@test -n "$(DATASHEET_RUN)" || { echo "datasheet-tables: set DATASHEET_RUN to the name of the run"; exit 1; }
	python3 doc/datasheet_tables.py --run "$(DATASHEET_RUN)" --layer-rc $(LAYER_RC) \
	    --rc-log $(CHECKS_BUILD)/rc_correlation.log --rc-limit $(RC_LIMIT_PCT) --rc-share $(RC_MIN_SHARE_PCT) \
	    --margins $(MARGINS) --margin-log $(CHECKS_BUILD)/margin_correlation.log --out-dir doc
