# ==============================================================================
#  eco.mk                          release 1.1, a functional ECO on release 1.0
# ==============================================================================

# The release 1.0 database is the one that the stages above build, and its
# RTL, scripts and constraints stay as they are. The ECO's RTL and bench are
# a copy of the release's with the patch applied.

ECO_PATCH      = eco/interrupt_window.patch
ECO_PREFIX     = eco1_

# Setup slack that the repair keeps on the new logic at SS
ECO_SETUP_MARGIN = 120
ECO_SRC        = $(ECO_BUILD)/src
ECO_SYNTH_DIR  = $(ECO_BUILD)/synth
ECO_NETLIST    = $(ECO_SYNTH_DIR)/cmt.v
ECO_PATCH_DIR  = $(ECO_BUILD)/patch
ECO_LAYOUT_DIR = $(ECO_BUILD)/layout
ECO_REPAIR_DIR = $(ECO_BUILD)/repair
ECO_FINAL_DIR  = $(ECO_BUILD)/final
ECO_CONFIG     = signoff/cmt_eco.toml
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_FINAL_FILES = $(ECO_FINAL_DIR)/cmt.def $(ECO_FINAL_DIR)/cmt.v $(ECO_FINAL_DIR)/cmt.gds \
                  $(ECO_FINAL_DIR)/sources.pass

# The release's final DEF, as run record release-1.0 gives it
RELEASE_DEF_MD5 = 3e19e8b5c4dd57cf1d60240422900a20

.PHONY: eco-src eco-synth eco-equiv eco-patch eco-layout eco-repair eco-final eco-bench \
        eco-bench-checks eco-mutants eco-signoff-run eco-checks eco-frozen eco-patch-bad eco-feed40 release-check

# ------------------------------------------------------------------------------
#  Patched sources
# ------------------------------------------------------------------------------

$(STAMPS)/eco-src.sum: FORCE
	$(call stamp,eco-src,$(ECO_PATCH) eco/design_copy.py design.json $(RTL_FILES) $(wildcard model/*.sv tb/*.sv),)

$(ECO_SRC)/design.json: $(STAMPS)/eco-src.sum
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	python3 eco/design_copy.py design.json $(ECO_SRC) > $@

eco-src: $(ECO_SRC)/design.json

# The patched bench, through the ECO's sign-off configuration
eco-bench: eco-bench-checks eco-mutants

eco-bench-checks: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only $(BENCH_CHECKS) -j $(BENCH_JOBS) --out $(ECO_BUILD)/bench

eco-mutants: $(ECO_SRC)/design.json
	signoff run $(ECO_CONFIG) --only $(MUTANT_CHECKS) -j $(BENCH_JOBS) --out $(ECO_BUILD)/mutants

# ------------------------------------------------------------------------------
#  Synthesis of the patched RTL and its equivalence
# ------------------------------------------------------------------------------

$(STAMPS)/eco-synth.sum: FORCE | $(ECO_SRC)/design.json $(TECH)/tech.mk
	$(call stamp,eco-synth,$(ECO_RTL_FILES) constraints/func.sdc flow/margins.tcl \
	    $(SYNTH_SCRIPT) $(TECH)/tech.tcl /opt/signoff/sdc.tcl,$(TOOL_VERSIONS))

$(ECO_NETLIST): $(STAMPS)/eco-synth.sum
	$(call synth_run,$(ECO_SYNTH_DIR),constraints/func.sdc,$(ECO_RTL_FILES))

eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/equiv/synth.pass: $(ECO_NETLIST)
	@rm -f $@
	$(call equiv_run,eco-synth,$(ECO_NETLIST),$(ECO_SYNTH_DIR),synth,$(ECO_RTL_FILES))
	@mkdir -p $(dir $@)
	touch $@

$(ECO_BUILD)/equiv/final.pass: $(ECO_FINAL_DIR)/cmt.v $(ECO_NETLIST)
	@rm -f $@
	$(call equiv_run,eco-final,$(ECO_FINAL_DIR)/cmt.v,$(ECO_SYNTH_DIR),placed,$(ECO_RTL_FILES))
	@mkdir -p $(dir $@)
	touch $@

eco-equiv: $(ECO_BUILD)/equiv/synth.pass $(ECO_BUILD)/equiv/final.pass

# ------------------------------------------------------------------------------
#  Netlist patch
# ------------------------------------------------------------------------------

# The release database must be the one that was signed off
release-check: $(FINAL_DIR)/cmt.def
	@mkdir -p $(ECO_BUILD)
	@echo "$$(md5sum < $(FINAL_DIR)/cmt.def | cut -d' ' -f1) release 1.0 final DEF" | tee $(ECO_BUILD)/release_def.md5
	@grep -q '^$(RELEASE_DEF_MD5) ' $(ECO_BUILD)/release_def.md5 \
	    || { echo "release-check: the rebuilt release 1.0 DEF differs from run record release-1.0"; exit 1; }

$(STAMPS)/eco-patch.sum: FORCE | $(ECO_NETLIST) $(ECO_DIR)/cmt.v
	$(call stamp,eco-patch,$(ECO_NETLIST) $(ECO_DIR)/cmt.v eco/netlist_patch.py $(TECH)/tech.mk,$(ECO_PREFIX))

$(ECO_PATCH_DIR)/patch.tcl: $(STAMPS)/eco-patch.sum
	mkdir -p $(ECO_PATCH_DIR)
	python3 eco/netlist_patch.py --routed $(ECO_DIR)/cmt.v --new $(ECO_NETLIST) \
	    --liberty $$(sed -n 's/^KIT_\(LIBS_SS\|MACRO_LIBS\) *= *//p' $(TECH)/tech.mk) --prefix $(ECO_PREFIX) \
	    --tcl $@ --report $(ECO_PATCH_DIR)/report.txt

eco-patch: $(ECO_PATCH_DIR)/patch.tcl

# ------------------------------------------------------------------------------
#  Layout
# ------------------------------------------------------------------------------

$(STAMPS)/eco-layout.sum: FORCE | $(ECO_PATCH_DIR)/patch.tcl $(ECO_DIR)/cmt.odb
	$(call stamp,eco-layout,eco/layout.tcl $(BACKEND_INPUTS) $(ECO_PATCH_DIR)/patch.tcl \
	    $(ECO_DIR)/cmt.odb,$(TOOL_VERSIONS) $(LAYOUT_ENV) $(ROUTE_THREADS))

$(ECO_LAYOUT_DIR)/cmt.odb $(ECO_LAYOUT_DIR)/cmt.spef &: $(STAMPS)/eco-layout.sum
	$(call backend_run,eco/layout.tcl,$(ECO_LAYOUT_DIR),$(ECO_DIR)/cmt.odb,PATCH_FILE=$(CURDIR)/$(ECO_PATCH_DIR)/patch.tcl)

eco-layout: $(ECO_LAYOUT_DIR)/cmt.odb

$(STAMPS)/eco-repair.sum: FORCE | $(ECO_LAYOUT_DIR)/cmt.odb
	$(call stamp,eco-repair,eco/repair.tcl $(BACKEND_INPUTS) $(ECO_LAYOUT_DIR)/cmt.odb \
	    $(ECO_LAYOUT_DIR)/cmt.spef,$(TOOL_VERSIONS) $(LAYOUT_ENV) $(ROUTE_THREADS) $(ECO_PREFIX) $(ECO_SETUP_MARGIN))

$(ECO_REPAIR_DIR)/cmt.odb $(ECO_REPAIR_DIR)/cmt.def $(ECO_REPAIR_DIR)/cmt.v &: $(STAMPS)/eco-repair.sum
	$(call backend_run,eco/repair.tcl,$(ECO_REPAIR_DIR),$(ECO_LAYOUT_DIR)/cmt.odb,\
	    SPEF_FILE=$(CURDIR)/$(ECO_LAYOUT_DIR)/cmt.spef ECO_PREFIX=$(ECO_PREFIX) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN))

eco-repair: $(ECO_REPAIR_DIR)/cmt.odb

# ------------------------------------------------------------------------------
#  Final views of release 1.1
# ------------------------------------------------------------------------------

$(ECO_FINAL_DIR)/cmt.def: $(ECO_REPAIR_DIR)/cmt.def
	mkdir -p $(ECO_FINAL_DIR)
	cp $< $@

$(ECO_FINAL_DIR)/cmt.v: $(ECO_REPAIR_DIR)/cmt.v
	mkdir -p $(ECO_FINAL_DIR)
	cp $< $@

$(ECO_FINAL_DIR)/cmt.odb: $(ECO_REPAIR_DIR)/cmt.odb
	mkdir -p $(ECO_FINAL_DIR)
	cp $< $@

$(ECO_FINAL_DIR)/cmt.gds: $(ECO_FINAL_DIR)/cmt.def flow/gds.py
	$(PYTHON) flow/gds.py --def $< --tech $(LAYER_MAP) --lefs $(TECH)/lefs.txt \
	    --gds $(TECH)/gds.txt --top cmt --out $@ > $(ECO_FINAL_DIR)/gds.log 2>&1 \
	    || { cat $(ECO_FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(ECO_FINAL_DIR)/gds.log

# The grid is the release's, so the committed feed points hold for both
$(ECO_FINAL_DIR)/sources.pass: $(ECO_FINAL_DIR)/cmt.def $(SOURCES) flow/power_sources.py
	python3 flow/power_sources.py --def $< --out $(ECO_FINAL_DIR)/sources.toml
	@diff -u $(SOURCES) $(ECO_FINAL_DIR)/sources.toml \
	    || { echo "$(SOURCES) differs from the ECO's final DEF"; exit 1; }
	touch $@

eco-final: release-check $(ECO_FINAL_FILES) $(ECO_FINAL_DIR)/cmt.odb $(ECO_BUILD)/frozen.pass

# ------------------------------------------------------------------------------
#  Sign-off of release 1.1
# ------------------------------------------------------------------------------

eco-signoff-run: release-check $(ECO_NETLIST) $(ECO_FINAL_FILES) $(ECO_BUILD)/frozen.pass
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(ECO_BUILD)/signoff

# The project's checks on the ECO's layout. The setup margin by stage is left
# out: the ECO has no stages of its own to correlate, and the release's
# stages are those of run record release-1.0.
ECO_CHECKS = check-scan-shift check-reset-x check-slvt check-utilization check-clock-skew check-rc-correlation

eco-checks: $(ECO_FINAL_FILES) $(ECO_BUILD)/equiv/synth.pass $(ECO_BUILD)/equiv/final.pass eco-patch-bad
	$(MAKE) -k $(ECO_CHECKS) CHECKS_BUILD=$(ECO_BUILD)/checks ROUTED_DEF=$(ECO_FINAL_DIR)/cmt.def \
	    SCAN_NETLIST=$(ECO_FINAL_DIR)/cmt.v CHECK_RTL_FILES="$(ECO_RTL_FILES)"

# The committed frozen table must list exactly the gates that the patch removes
eco-frozen: $(ECO_PATCH_DIR)/patch.tcl
	python3 eco/frozen_table.py $(ECO_PATCH_DIR)/report.txt --start $(FINAL_DIR)/cmt.def > signoff/cmt_eco.frozen.toml

$(ECO_BUILD)/frozen.pass: $(ECO_PATCH_DIR)/patch.tcl eco/frozen_table.py signoff/cmt_eco.frozen.toml
	python3 eco/frozen_table.py $(ECO_PATCH_DIR)/report.txt --start $(FINAL_DIR)/cmt.def > $(ECO_BUILD)/frozen.toml
	@diff -u signoff/cmt_eco.frozen.toml $(ECO_BUILD)/frozen.toml \
	    || { echo "signoff/cmt_eco.frozen.toml differs from the patch: run make eco-frozen and commit it"; exit 1; }
	touch $@

# The patch's own check must find a moved pin on the wrong patched net
eco-patch-bad: $(ECO_PATCH_DIR)/patch.tcl
	@if python3 eco/netlist_patch.py --routed $(ECO_DIR)/cmt.v --new $(ECO_NETLIST) \
	    --liberty $$(sed -n 's/^KIT_\(LIBS_SS\|MACRO_LIBS\) *= *//p' $(TECH)/tech.mk) --prefix $(ECO_PREFIX) \
	    --tcl $(ECO_PATCH_DIR)/bad.tcl --report $(ECO_PATCH_DIR)/bad.txt --swap-one > $(ECO_PATCH_DIR)/bad.log 2>&1; then \
	    echo "eco-patch-bad: the patch with a pin on the wrong net passed"; exit 1; \
	fi
	@grep -E '^mismatches after +[1-9]' $(ECO_PATCH_DIR)/bad.txt \
	    || { cat $(ECO_PATCH_DIR)/bad.log; echo "eco-patch-bad: failed for another reason"; exit 1; }
	@echo "eco-patch-bad: failed on its bad input"

# Drop of release 1.1 with the parent's straps at 40 um per net, as
# ir-feed40 does for release 1.0
ECO_FEED40_DIR = $(ECO_BUILD)/feed40
eco-feed40: $(ECO_FINAL_FILES)
	mkdir -p $(ECO_FEED40_DIR)
	python3 flow/power_sources.py --def $(ECO_FINAL_DIR)/cmt.def --out $(ECO_FEED40_DIR)/cmt.sources.toml --pitch 40
	sed 's|"$(SOURCES)"|"$(ECO_FEED40_DIR)/cmt.sources.toml"|' $(ECO_CONFIG) > $(ECO_FEED40_DIR)/cmt_eco.toml
	grep -q '$(ECO_FEED40_DIR)/cmt.sources.toml' $(ECO_FEED40_DIR)/cmt_eco.toml
	signoff run $(ECO_FEED40_DIR)/cmt_eco.toml --only power,ir -j $(SIGNOFF_JOBS) --out $(ECO_BUILD)/signoff-feed40
