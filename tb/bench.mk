# ============================================================================
#  bench.mk                       testbench runs outside sign-off
# ============================================================================

include tools/tools.mk

BENCH_384_RUNS = +test=fill;+test=random +seed=1;+test=random +seed=2

bench:
	tests/run_bench.sh

bench-384:
	tests/run_bench.sh -e 384 -r "$(BENCH_384_RUNS)"

bench-four-state:
	tests/run_bench.sh -s "$(SIM_RUN)"

.PHONY: bench bench-384 bench-four-state
