# Simulator command of the project's own checks

# four_state_sim: file list, testbench, log
# The simulator runs four-state by default, so every register starts unknown. Its exit status is
# kept through tee, and timeout gives 124 when the run is cut off.
four_state_sim = set -o pipefail; timeout $(CHECKS_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 \
	--threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) 2>&1 | tee $(3)

# Register crossing under resets of either domain
# Each seed draws its own clock periods and phases and its own reset pattern, so the bench runs over many
# seeds. The fault copy drops the quiet time after the bus closes its clear, which lets a late clear replay a
# write, and some seed must catch it.
HANDSHAKE_BUILD = $(CHECKS_BUILD)/handshake
HANDSHAKE_SEEDS = 200
HANDSHAKE_SOURCES = $(shell cat tb/unit/mc_handshake.f)

# handshake_seeds: file list, log folder; prints the number of failing seeds
handshake_seeds = mkdir -p $(2) && seq 1 $(HANDSHAKE_SEEDS) | xargs -P $(CHECKS_THREADS) -I{} sh -c \
	'$(SIMULATOR) sim -f $(1) --top mc_handshake_tb --seed {} --threads 1 > $(2)/seed{}.log 2>&1 || echo {}' \
	| wc -l

handshake-bench: $(call content,tb/unit/mc_handshake.f $(HANDSHAKE_SOURCES))
	@echo "handshake: $(HANDSHAKE_SEEDS) seeds of the crossing bench"
	@failed=$$($(call handshake_seeds,tb/unit/mc_handshake.f,$(HANDSHAKE_BUILD)/logs)); \
	if [ "$$failed" -ne 0 ]; then echo "handshake: FAIL, $$failed seeds failed, see $(HANDSHAKE_BUILD)/logs"; exit 1; fi
	@grep -L 'handshake: PASS' $(HANDSHAKE_BUILD)/logs/seed*.log | grep . && { echo "handshake: FAIL, a log has no verdict"; exit 1; } || true
	@echo "handshake: PASS"

handshake-bench-fault: $(call content,tb/unit/mc_handshake.f $(HANDSHAKE_SOURCES))
	@mkdir -p $(HANDSHAKE_BUILD)/fault
	sed 's/SETTLE_CYCLES = 64;/SETTLE_CYCLES = 1;/' rtl/mc_handshake.sv \
	    > $(HANDSHAKE_BUILD)/fault/mc_handshake.sv
	@cmp -s rtl/mc_handshake.sv $(HANDSHAKE_BUILD)/fault/mc_handshake.sv && { echo "handshake: FAIL, the fault was not planted"; exit 1; } || true
	sed 's#^rtl/mc_handshake.sv#$(HANDSHAKE_BUILD)/fault/mc_handshake.sv#' tb/unit/mc_handshake.f > $(HANDSHAKE_BUILD)/fault/files.f
	@failed=$$($(call handshake_seeds,$(HANDSHAKE_BUILD)/fault/files.f,$(HANDSHAKE_BUILD)/fault/logs)); \
	if [ "$$failed" -eq 0 ]; then echo "handshake: FAIL, no seed caught the planted fault"; exit 1; fi; \
	echo "handshake: the planted fault failed $$failed of $(HANDSHAKE_SEEDS) seeds, as it must"
.PHONY: handshake-bench handshake-bench-fault
