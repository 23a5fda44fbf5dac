# Simulator command of the project's own checks

# four_state_sim: file list, testbench, log
# The simulator runs four-state by default, so every register starts unknown. Its exit status is
# kept through tee, and timeout gives 124 when the run is cut off.
four_state_sim = set -o pipefail; timeout $(CHECKS_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 \
	--threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) 2>&1 | tee $(3)
