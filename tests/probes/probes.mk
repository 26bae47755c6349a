# ============================================================================
#  probes.mk                      port timing probes outside the test command
# ============================================================================

SHELL := /bin/bash

include tools/tools.mk

PROBE_DIR     = build/probes
PROBE_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
                model/fakeregfile_128x64.sv model/fakeram7_64x256.sv tests/probes/port_probe.sv

# Each run is a top and its plusargs, joined by commas
PROBE_RUNS = port_probe,+probe=snapshot port_probe_384,+probe=snapshot port_probe,+probe=latency \
             port_probe,+probe=moved port_probe,+probe=irq port_probe,+probe=window,+bus_ns=10 \
             port_probe,+probe=window,+bus_ns=5 port_probe,+probe=window,+bus_ns=2.5 \
             port_probe,+probe=window,+bus_ns=1.111

# The runs go side by side, a log each. A run that fails or ends without its
# last line fails the target.
probes:
	@mkdir -p $(PROBE_DIR)
	@rm -f $(PROBE_DIR)/*.log
	@pids=""; \
	for run in $(PROBE_RUNS); do \
	    top=$${run%%,*}; \
	    arguments=$$(echo "$${run#*,}" | tr ',' ' '); \
	    name=$$(echo "$$top $$arguments" | sed -E 's/port_probe//; s/ \+probe=//; s/ \+bus_ns=/-/; s/^_(384)(.*)/\2-\1/'); \
	    $(SIM_RUN) $$top $(PROBE_SOURCES) $$arguments > $(PROBE_DIR)/$$name.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for log in $(PROBE_DIR)/*.log; do \
	    grep '^PROBE' $$log | grep -v '^PROBE done' || true; \
	    grep -q '^PROBE done' $$log || { echo "probes: $$log ends without its last line"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ]

.PHONY: probes
