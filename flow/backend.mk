# ==============================================================================
#  backend.mk                      clock tree, routing, finish, ECO and GDS
# ==============================================================================

CTS_DIR       = $(BUILD)/cts
ROUTE_DIR     = $(BUILD)/route
FINISH_DIR    = $(BUILD)/finish
ECO_DIR       = $(BUILD)/eco
FINAL_DIR     = $(BUILD)/final

ROUTE_THREADS = 8

include tools/layout_options.mk
LAYER_MAP     = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

BACKEND_INPUTS = flow/backend.tcl flow/margins.tcl flow/hold_census.tcl flow/layer_rc.tcl constraints/func.sdc $(TECH)/tech.tcl /opt/signoff/sdc.tcl

SOURCES     = signoff/cmt.sources.toml
FINAL_FILES = $(FINAL_DIR)/cmt.def $(FINAL_DIR)/cmt.v $(FINAL_DIR)/cmt.gds $(FINAL_DIR)/sources.pass

.PHONY: cts route finish eco final sources routed-picture ir-map ir-feed40

# $(call backend_run,SCRIPT,STAGE_DIR,INPUT_DB,MORE_ENV)
define backend_run
	mkdir -p $(2)
	@start=$$(date +%s); \
	$(LAYOUT_ENV) ROUTE_THREADS=$(ROUTE_THREADS) CTS_ARGS="$(CTS_ARGS)" RESULT_DIR=$(CURDIR)/$(2) STAGE_DB=$(CURDIR)/$(3) $(4) \
	    $(PNR) -threads $(TOOL_THREADS) -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1 \
	    || { tail -20 $(2)/$(notdir $(basename $(1))).log; exit 1; }; \
	echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s" | tee $(2)/runtime.txt
	@cat $(2)/summary.txt
endef

# ------------------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------------------

$(STAMPS)/cts.sum: FORCE | $(PLACE_DIR)/cmt.odb
	$(call stamp,cts,flow/cts.tcl flow/scan.tcl flow/scan_order.tcl $(BACKEND_INPUTS) $(PLACE_DIR)/cmt.odb \
	    $(PLACE_DIR)/chains.txt,$(TOOL_VERSIONS) $(LAYOUT_ENV) $(CTS_ARGS))

# The chains are ordered again by clock leaf once the tree stands
$(CTS_DIR)/cmt.odb $(CTS_DIR)/chains.txt &: $(STAMPS)/cts.sum
	$(call backend_run,flow/cts.tcl,$(CTS_DIR),$(PLACE_DIR)/cmt.odb,CHAINS_IN=$(CURDIR)/$(PLACE_DIR)/chains.txt)

cts: $(CTS_DIR)/cmt.odb

# ------------------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------------------

$(STAMPS)/route.sum: FORCE | $(CTS_DIR)/cmt.odb
	$(call stamp,route,flow/route.tcl $(BACKEND_INPUTS) $(CTS_DIR)/cmt.odb,$(TOOL_VERSIONS) $(LAYOUT_ENV) $(ROUTE_THREADS))

$(ROUTE_DIR)/cmt.odb: $(STAMPS)/route.sum
	$(call backend_run,flow/route.tcl,$(ROUTE_DIR),$(CTS_DIR)/cmt.odb)

route: $(ROUTE_DIR)/cmt.odb

# ------------------------------------------------------------------------------
#  Finish
# ------------------------------------------------------------------------------

$(STAMPS)/finish.sum: FORCE | $(ROUTE_DIR)/cmt.odb
	$(call stamp,finish,flow/finish.tcl $(BACKEND_INPUTS) $(ROUTE_DIR)/cmt.odb,$(TOOL_VERSIONS) $(LAYOUT_ENV))

$(FINISH_DIR)/cmt.odb $(FINISH_DIR)/cmt.spef &: $(STAMPS)/finish.sum
	$(call backend_run,flow/finish.tcl,$(FINISH_DIR),$(ROUTE_DIR)/cmt.odb)

finish: $(FINISH_DIR)/cmt.odb

# ------------------------------------------------------------------------------
#  ECO
# ------------------------------------------------------------------------------

# It repairs what the extracted finish still misses, and else writes the
# block unchanged, so its views are always the final ones
$(STAMPS)/eco.sum: FORCE | $(FINISH_DIR)/cmt.odb
	$(call stamp,eco,flow/eco.tcl $(BACKEND_INPUTS) $(FINISH_DIR)/cmt.odb $(FINISH_DIR)/cmt.spef,$(TOOL_VERSIONS) $(LAYOUT_ENV) $(ROUTE_THREADS))

$(ECO_DIR)/cmt.odb $(ECO_DIR)/cmt.def $(ECO_DIR)/cmt.v &: $(STAMPS)/eco.sum
	$(call backend_run,flow/eco.tcl,$(ECO_DIR),$(FINISH_DIR)/cmt.odb,SPEF_FILE=$(CURDIR)/$(FINISH_DIR)/cmt.spef)

eco: $(ECO_DIR)/cmt.odb

# ------------------------------------------------------------------------------
#  Final views
# ------------------------------------------------------------------------------

$(FINAL_DIR)/cmt.def: $(ECO_DIR)/cmt.def
	mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/cmt.v: $(ECO_DIR)/cmt.v
	mkdir -p $(FINAL_DIR)
	cp $< $@

# Cells stay instances of the kit's layouts, merged with the platform's layer map
$(FINAL_DIR)/cmt.gds: $(FINAL_DIR)/cmt.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --tech $(LAYER_MAP) --lefs $(TECH)/lefs.txt \
	    --gds $(TECH)/gds.txt --top cmt --out $@ > $(FINAL_DIR)/gds.log 2>&1 \
	    || { cat $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(FINAL_DIR)/gds.log

# Parent feed points on the M9 straps. Sign-off reads the committed list, so
# it must equal the one written from the final DEF.
sources: $(FINAL_DIR)/cmt.def
	python3 flow/power_sources.py --def $< --out $(SOURCES)

$(FINAL_DIR)/sources.pass: $(FINAL_DIR)/cmt.def $(SOURCES) flow/power_sources.py
	python3 flow/power_sources.py --def $< --out $(FINAL_DIR)/sources.toml
	@diff -u $(SOURCES) $(FINAL_DIR)/sources.toml \
	    || { echo "$(SOURCES) differs from the final DEF: run make sources and commit it"; exit 1; }
	touch $@

final: $(FINAL_FILES)

# Worst drop by region from the last sign-off drop analysis (IR_RUN)
IR_RUN ?= $(BUILD)/signoff
ir-map:
	$(PYTHON) flow/ir_map.py $(IR_RUN)/ir --power $(IR_RUN)/power/instances.tsv

# Drop with the parent's straps at 40 um per net, for the integration notes.
# A scratch configuration takes those feed points and changes nothing else.
FEED40_DIR = $(BUILD)/feed40
ir-feed40: $(FINAL_FILES)
	mkdir -p $(FEED40_DIR)
	python3 flow/power_sources.py --def $(FINAL_DIR)/cmt.def --out $(FEED40_DIR)/cmt.sources.toml --pitch 40
	sed 's|"$(SOURCES)"|"$(FEED40_DIR)/cmt.sources.toml"|' $(CONFIG) > $(FEED40_DIR)/cmt.toml
	grep -q '$(FEED40_DIR)/cmt.sources.toml' $(FEED40_DIR)/cmt.toml
	signoff run $(FEED40_DIR)/cmt.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-feed40
	$(PYTHON) flow/ir_map.py $(BUILD)/signoff-feed40/ir --power $(BUILD)/signoff-feed40/power/instances.tsv

# Routed picture: M1 and its vias are left out, since the rails hide the rest
doc/layout_routed.png: $(FINAL_DIR)/cmt.def flow/picture.tcl flow/png_palette.py
	QT_QPA_PLATFORM=offscreen TECH_DIR=$(CURDIR)/$(TECH) DEF_FILE=$(CURDIR)/$< HIDDEN_LAYERS="M1 V1" \
	    IMAGE_FILE=$(CURDIR)/$(FINAL_DIR)/layout.png $(DRAW_TOOL) -no_init -threads $(TOOL_THREADS) \
	    -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1 || { tail -20 $(FINAL_DIR)/picture.log; exit 1; }
	$(PYTHON) flow/png_palette.py $(FINAL_DIR)/layout.png $@

routed-picture: doc/layout_routed.png
