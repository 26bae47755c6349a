# ============================================================================
#  tools.mk                       the team's tools, options and run steps
# ============================================================================

# ----------------------------------------------------------------------------
#  Tools
# ----------------------------------------------------------------------------

SYNTH        = gatesyn
PNR          = laypnr
SIM          = poppy
LEC          = eqcheck

SYNTH_SCRIPT = tools/synth.tcl
EQUIV_SCRIPT = tools/equiv.tcl

TOOL_THREADS = 4

# Log lines of the router's timer for a name that it could not match: an
# object that a constraint names, or a SPEF net that it found by its pins
PNR_NAME_WARNINGS = WARNING STA-[0-9]+\].* not found|WARNING STA-3499

# Versions go into the stamps, so a new tool redoes its stages
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(SIM) $(LEC); do $$tool --version 2>&1 | head -1; done)

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

# The setup margin of synthesis comes from the flow's table of margins
SYNTH_MARGINS = flow/margins.tcl

# $(call synth_run,OUT_DIR,SDC,RTL_FILES)
define synth_run
	rm -rf $(1)/stages
	mkdir -p $(1)
	$(SYNTH) $(SYNTH_SCRIPT) $(TECH) $(1) $(2) $(SYNTH_MARGINS) $(3) > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|^(setup margin|cells|registers|area|worst slack|total negative slack) ' $(1)/synth.log
endef

# ----------------------------------------------------------------------------
#  Equivalence
# ----------------------------------------------------------------------------

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
EQUIV_ROOT = $(realpath $(BUILD))/equiv
EQUIV_WALL_S = 3600

# $(call equiv_run,NAME,NETLIST,SYNTH_DIR,KIND[,RTL]) with KIND synth or placed,
# against the design's RTL unless RTL names other files
define equiv_run
	tclsh $(EQUIV_SCRIPT) $(EQUIV_ROOT)/$(1) $(2) $(3) $(4) $(TECH) $(TOOL_THREADS) $(EQUIV_WALL_S) \
	    $(or $(5),$(RTL_FILES))
endef

# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------

# Four-state run of one testbench: the top module, then sources and plusargs
SIM_RUN = $(SIM) sim --top
