# ==============================================================================
#  views.mk                        hand-off views of the final block
# ==============================================================================

VIEWS_DIR    = $(BUILD)/views
VIEWS_WORK   = $(VIEWS_DIR)/work
FINAL_DB     = $(ECO_DIR)/cmt.odb

VIEW_MODES   = func shift
VIEW_CORNERS = SS TT FF

LAYOUT_VIEWS = $(VIEWS_DIR)/cmt.lef $(VIEWS_DIR)/cmt.v $(VIEWS_DIR)/cmt_physical.v $(VIEWS_DIR)/cmt.spef
SDC_VIEWS    = $(VIEW_MODES:%=$(VIEWS_DIR)/cmt_%.sdc)
MODEL_VIEWS  = $(VIEW_CORNERS:%=$(VIEWS_DIR)/cmt_%.lib)
VIEW_FILES   = $(VIEWS_DIR)/cmt.gds $(LAYOUT_VIEWS) $(SDC_VIEWS) $(MODEL_VIEWS)

VIEWS_ENV = FLOW_DIR=$(CURDIR)/flow TECH_DIR=$(CURDIR)/$(TECH) THREADS=$(TOOL_THREADS) \
            RESULT_DIR=$(CURDIR)/$(VIEWS_DIR) WORK_DIR=$(CURDIR)/$(VIEWS_WORK) STAGE_DB=$(CURDIR)/$(FINAL_DB) \
            SPEF_FILE=$(CURDIR)/$(VIEWS_DIR)/cmt.spef

# Stamps made by pattern rules would be deleted as intermediate files
.SECONDARY: $(VIEW_MODES:%=$(STAMPS)/views-sdc-%.sum) $(VIEW_CORNERS:%=$(STAMPS)/views-model-%.sum)

.PHONY: views

# A name that a constraint or the SPEF gives and the block lacks draws a
# warning only, so the log is searched for it
# $(call views_run,SCRIPT,LOG,MORE_ENV)
define views_run
	mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) $(3) $(PNR) -threads $(TOOL_THREADS) -exit $(1) > $(VIEWS_WORK)/$(2).log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
	@! grep -E '$(PNR_NAME_WARNINGS)' $(VIEWS_WORK)/$(2).log \
	    || { echo "views: a view names an object that the block lacks"; exit 1; }
	@grep '^views:' $(VIEWS_WORK)/$(2).log
endef

# ------------------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/cmt.gds: $(FINAL_DIR)/cmt.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ------------------------------------------------------------------------------
#  Abstract, netlists and parasitics
# ------------------------------------------------------------------------------

$(STAMPS)/views-layout.sum: FORCE | $(FINAL_DB)
	$(call stamp,views-layout,flow/views_layout.tcl $(TECH)/tech.tcl $(FINAL_DB),$(TOOL_VERSIONS))

$(LAYOUT_VIEWS) &: $(STAMPS)/views-layout.sum
	$(call views_run,flow/views_layout.tcl,layout)

# ------------------------------------------------------------------------------
#  Constraints by mode
# ------------------------------------------------------------------------------

$(STAMPS)/views-sdc-%.sum: FORCE | $(FINAL_DB) $(VIEWS_DIR)/cmt.spef
	$(call stamp,views-sdc-$*,flow/views_sdc.tcl constraints/$*.sdc /opt/signoff/sdc.tcl $(TECH)/tech.tcl \
	    $(FINAL_DB) $(VIEWS_DIR)/cmt.spef,$(TOOL_VERSIONS))

$(VIEWS_DIR)/cmt_%.sdc: $(STAMPS)/views-sdc-%.sum
	$(call views_run,flow/views_sdc.tcl,sdc_$*,MODE=$* SDC_FILE=$(CURDIR)/constraints/$*.sdc)

# ------------------------------------------------------------------------------
#  Timing models by corner
# ------------------------------------------------------------------------------

# Each corner in a session of its own, from the functional mode
MODEL_INPUTS = $(FINAL_DB) $(VIEWS_DIR)/cmt.v $(VIEWS_DIR)/cmt.spef $(VIEWS_DIR)/cmt.lef $(VIEWS_DIR)/cmt_func.sdc

$(STAMPS)/views-model-%.sum: FORCE | $(MODEL_INPUTS)
	$(call stamp,views-model-$*,flow/views_model.tcl $(TECH)/tech.tcl $(MODEL_INPUTS),$(TOOL_VERSIONS))

$(VIEWS_DIR)/cmt_%.lib: $(STAMPS)/views-model-%.sum
	$(call views_run,flow/views_model.tcl,model_$*,CORNER=$* NETLIST=$(CURDIR)/$(VIEWS_DIR)/cmt.v \
	    SDC_FILE=$(CURDIR)/$(VIEWS_DIR)/cmt_func.sdc LEF_FILE=$(CURDIR)/$(VIEWS_DIR)/cmt.lef)

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)
