# ============================================================================
#  Makefile                       cmt from RTL to sign-off
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD     = build/cmt
TECH      = $(BUILD)/tech
SYNTH_DIR = $(BUILD)/synth
NETLIST   = $(SYNTH_DIR)/cmt.v
STAMPS    = $(BUILD)/stamps

CONFIG    = signoff/cmt.toml
JOBS      = 4
SIGNOFF_JOBS = 12
SIGNOFF_ARGS =
BENCH_JOBS   = 8

# The mutants build a bench of their own. In one command with the other
# checks they wait for the bench to pass, so they run as a second command.
BENCH_CHECKS  = lock,design,bench,coverage
MUTANT_CHECKS = mutants

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.DEFAULT_GOAL := all

include tools/tools.mk

# Layout stages. They may set PLACED_DEF and PLACED_NETLIST (after global
# placement), FINAL_FILES (what sign-off reads) and CI_CHECKS (their checks).
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
endif
PLACED_DEF     ?=
PLACED_NETLIST ?=
FINAL_FILES    ?=
CI_CHECKS      ?=

include checks/checks.mk
include tests/tests.mk

.PHONY: all tech synth equiv equiv-placed early bench bench-checks mutants faults ci signoff signoff-run \
        clean FORCE

all: synth

# ----------------------------------------------------------------------------
#  Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of a stage's input files and settings. It is
# rewritten only when that hash changes, so a stage is redone when the
# content of its inputs changes and never for a date alone.
# $(call stamp,NAME,FILES,SETTINGS)
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) && echo '$(3)'; } | sha256sum > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; then \
	    rm $(STAMPS)/$(1).new; \
	else \
	    mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sum; echo "inputs of $(1) changed"; \
	fi
endef

# ----------------------------------------------------------------------------
#  Technology set-up
# ----------------------------------------------------------------------------

TECH_INPUTS = flow/tech/setup.tcl design.json $(FLOW_HOME)/platforms/asap7/config.mk

$(STAMPS)/tech.sum: FORCE
	$(call stamp,tech,$(TECH_INPUTS),$(FLOW_HOME))

$(TECH)/tech.mk $(TECH)/tech.tcl &: $(STAMPS)/tech.sum
	tclsh flow/tech/setup.tcl $(TECH) design.json

tech: $(TECH)/tech.mk

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc flow/margins.tcl $(SYNTH_SCRIPT) $(TECH)/tech.tcl /opt/signoff/sdc.tcl

$(STAMPS)/synth.sum: FORCE | $(TECH)/tech.mk
	$(call stamp,synth,$(SYNTH_INPUTS),$(TOOL_VERSIONS))

$(NETLIST): $(STAMPS)/synth.sum
	$(call synth_run,$(SYNTH_DIR),constraints/func.sdc,$(RTL_FILES))

synth: $(NETLIST)

# ----------------------------------------------------------------------------
#  Equivalence
# ----------------------------------------------------------------------------

$(STAMPS)/equiv.sum: FORCE | $(NETLIST)
	$(call stamp,equiv,$(NETLIST) $(SYNTH_DIR)/reference.v $(EQUIV_SCRIPT),$(TOOL_VERSIONS))

$(BUILD)/equiv/synth.pass: $(STAMPS)/equiv.sum
	@rm -f $@
	$(call equiv_run,synth,$(NETLIST),$(SYNTH_DIR),synth)
	touch $@

equiv: $(BUILD)/equiv/synth.pass

$(STAMPS)/equiv-placed.sum: FORCE | $(PLACED_NETLIST) $(NETLIST)
	$(call stamp,equiv-placed,$(PLACED_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPT),$(TOOL_VERSIONS))

$(BUILD)/equiv/placed.pass: $(STAMPS)/equiv-placed.sum
	@test -n "$(PLACED_NETLIST)" || { echo "no placed netlist: flow/layout.mk sets PLACED_NETLIST"; exit 1; }
	@rm -f $@
	$(call equiv_run,placed,$(PLACED_NETLIST),$(SYNTH_DIR),placed)
	touch $@

equiv-placed: $(BUILD)/equiv/placed.pass

# ----------------------------------------------------------------------------
#  Sign-off
# ----------------------------------------------------------------------------

# Constraints before routing: on the placed DEF once layout has one, else
# on the synthesized netlist
EARLY_INPUT = $(if $(PLACED_DEF),$(PLACED_DEF),$(NETLIST))

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT) -j $(JOBS) --out $(BUILD)/early

# The mutants take longest, so they start first under make -j
bench: mutants bench-checks

bench-checks:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) -j $(BENCH_JOBS) --out $(BUILD)/bench

mutants:
	signoff run $(CONFIG) --only $(MUTANT_CHECKS) -j $(BENCH_JOBS) --out $(BUILD)/mutants

# The faults of the configuration, each planted in a copy of the project
# and its build
faults:
	signoff run $(CONFIG) --only faults -j $(BENCH_JOBS) --out $(BUILD)/faults

# Each rule writes files of its own, so CI runs these with make -j. The
# faults copy the build folder, so they run once the rest has finished.
ci: bench equiv $(if $(PLACED_NETLIST),equiv-placed) early $(CI_CHECKS)
	$(MAKE) --no-print-directory faults

# The whole run, then the project's own checks and the path report, which
# run even where the command fails (make -k), since each miss is listed on
# its own.
signoff: signoff-run checks path-report path-report-limits-bad

# SIGNOFF_ARGS=--record writes runs/signoff.csv from a whole run
signoff-run: $(NETLIST) $(FINAL_FILES)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff

clean:
	rm -rf $(BUILD)

FORCE:
