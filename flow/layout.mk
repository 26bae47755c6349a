# ==============================================================================
#  layout.mk                       floorplan and placement stages
# ==============================================================================

# Pictures come from OpenROAD itself, since the router draws none
DRAW_TOOL      = openroad
PYTHON        ?= python3

FLOORPLAN_DIR  = $(BUILD)/floorplan

# Outline and pins of release 1.1, which later releases keep
PIN_TABLE      = doc/pins_1.1.csv
PLACE_DIR      = $(BUILD)/place

# ------------------------------------------------------------------------------
#  Settings by stage
# ------------------------------------------------------------------------------

SIGNAL_LAYERS  = M2-M7
CLOCK_LAYERS   = M4-M7
PLACE_DENSITY  = 0.45
CORE_CHAINS    = 15

LAYOUT_ENV = FLOW_DIR=$(CURDIR)/flow TECH_DIR=$(CURDIR)/$(TECH) THREADS=$(TOOL_THREADS) \
             SDC_FILE=$(CURDIR)/constraints/func.sdc SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
             CLOCK_LAYERS=$(CLOCK_LAYERS) PLACE_DENSITY=$(PLACE_DENSITY) CORE_CHAINS=$(CORE_CHAINS) \
             PDN_STACK_ARGS="$(PDN_STACK_ARGS)"

# $(call layout_run,SCRIPT,STAGE_DIR,MORE_ENV)
define layout_run
	mkdir -p $(2)
	$(LAYOUT_ENV) RESULT_DIR=$(CURDIR)/$(2) $(3) \
	    $(PNR) -threads $(TOOL_THREADS) -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
	    || { tail -20 $(2)/$(notdir $(basename $(1))).log; exit 1; }
endef

PLACED_DEF     = $(PLACE_DIR)/cmt.def
PLACED_NETLIST = $(PLACE_DIR)/cmt.v
CI_CHECKS     += check-floorplan check-floorplan-bad check-pins check-pins-bad

.PHONY: floorplan place layout-picture check-floorplan check-floorplan-bad

# ------------------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_INPUTS = flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl flow/layer_rc.tcl $(NETLIST) constraints/func.sdc \
                   $(TECH)/tech.tcl $(PIN_TABLE)

$(STAMPS)/floorplan.sum: FORCE | $(NETLIST)
	$(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(LAYOUT_ENV))

$(FLOORPLAN_DIR)/cmt.odb $(FLOORPLAN_DIR)/cmt.def &: $(STAMPS)/floorplan.sum
	$(call layout_run,flow/floorplan.tcl,$(FLOORPLAN_DIR),NETLIST=$(CURDIR)/$(NETLIST) PIN_TABLE=$(CURDIR)/$(PIN_TABLE))

floorplan: $(FLOORPLAN_DIR)/cmt.odb

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

PLACE_INPUTS = flow/place.tcl flow/scan.tcl flow/margins.tcl flow/layer_rc.tcl $(FLOORPLAN_DIR)/cmt.odb constraints/func.sdc \
               $(TECH)/tech.tcl

$(STAMPS)/place.sum: FORCE | $(FLOORPLAN_DIR)/cmt.odb
	$(call stamp,place,$(PLACE_INPUTS),$(TOOL_VERSIONS) $(LAYOUT_ENV))

$(PLACE_DIR)/cmt.odb $(PLACED_DEF) $(PLACED_NETLIST) $(PLACE_DIR)/chains.txt &: $(STAMPS)/place.sum
	$(call layout_run,flow/place.tcl,$(PLACE_DIR),FLOORPLAN_DB=$(CURDIR)/$(FLOORPLAN_DIR)/cmt.odb)
	@! grep -E 'WARNING STA-[0-9]+\].* not found' $(PLACE_DIR)/place.log \
	    || { echo "place: a constraint names an object that does not exist"; exit 1; }

place: $(PLACE_DIR)/cmt.odb

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

doc/layout.png: $(PLACED_DEF) flow/picture.tcl flow/png_palette.py
	QT_QPA_PLATFORM=offscreen TECH_DIR=$(CURDIR)/$(TECH) DEF_FILE=$(CURDIR)/$(PLACED_DEF) \
	    IMAGE_FILE=$(CURDIR)/$(PLACE_DIR)/layout.png $(DRAW_TOOL) -no_init -threads $(TOOL_THREADS) \
	    -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -20 $(PLACE_DIR)/picture.log; exit 1; }
	$(PYTHON) flow/png_palette.py $(PLACE_DIR)/layout.png $@

layout-picture: doc/layout.png

# ------------------------------------------------------------------------------
#  Floorplan and scan check
# ------------------------------------------------------------------------------

CHECK_FLOORPLAN = $(PYTHON) flow/check_floorplan.py --lefs $(TECH)/lefs.txt --settings flow/layout.mk \
                  --floorplan $(FLOORPLAN_DIR)/cmt.def --placed $(PLACED_DEF) --chains $(PLACE_DIR)/chains.txt

check-floorplan: $(PLACED_DEF)
	$(CHECK_FLOORPLAN)

# The bad case moves one rename pin to the south edge, which the check must refuse
check-floorplan-bad: $(PLACED_DEF)
	@if $(CHECK_FLOORPLAN) --patch tests/cases/pin_wrong_edge.def > $(PLACE_DIR)/check_bad.log 2>&1; then \
	    echo "check-floorplan-bad: the misplaced pin passed"; exit 1; \
	fi
	@grep "on the wrong edge" $(PLACE_DIR)/check_bad.log \
	    || { cat $(PLACE_DIR)/check_bad.log; echo "check-floorplan-bad: failed for another reason"; exit 1; }

include flow/backend.mk
include flow/views.mk
