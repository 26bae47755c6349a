# ============================================================================
#  tests.mk                       benches beside the testbench, in the test command
# ============================================================================

# The extra benches of signoff/cmt.toml count in sign-off's coverage and
# mutant checks only. Each one also runs here on the four-state simulator,
# so that a failing run fails the test command by itself.
EXTRA_BENCHES = completion_stop_tb

extra-benches: $(addprefix extra-bench-,$(EXTRA_BENCHES))

extra-bench-%:
	tests/run_bench.sh -s "$(SIM_RUN)" -x $*

CI_CHECKS += extra-benches

.PHONY: extra-benches
