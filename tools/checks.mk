# Simulator command of the project's own checks

# four_state_sim: file list, testbench, log
# The simulator runs four-state by default, so every register starts unknown. Its exit status is
# kept through tee, and timeout gives 124 when the run is cut off.
four_state_sim = set -o pipefail; timeout $(CHECKS_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) --seed 1 \
	--threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) 2>&1 | tee $(3)

# Register crossing under resets of either domain
# Each seed draws its own clock periods and phases and its own reset pattern, so the bench runs over many
# seeds. The fault copy drops the quiet time after the bus closes its clear, which lets a late clear replay a
# write, and some seed must catch it. The short copy sets the quiet time to 30 clk cycles, two under its
# minimum at hclk = clk/15 and as long as the bench can keep the clear closed, and some seed must catch that.
HANDSHAKE_BUILD = $(CHECKS_BUILD)/handshake
HANDSHAKE_SEEDS = 200
HANDSHAKE_SOURCES = $(shell cat tb/unit/mc_handshake.f)
HANDSHAKE_SHORT_SETTLE = 30
BENCH_SEED_TIMEOUT = 60

# bench_seeds: file list, testbench, log folder; prints the number of failing seeds
# timeout ends a seed that hangs, which then fails without a verdict.
bench_seeds = mkdir -p $(3) && seq 1 $(HANDSHAKE_SEEDS) | xargs -P $(CHECKS_THREADS) -I{} sh -c \
	'timeout $(BENCH_SEED_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) --seed {} --threads 1 > $(3)/seed{}.log 2>&1 \
	|| echo {}' | wc -l

# bench_until_message: file list, testbench, log folder, text; runs the seeds in turn and prints the first
# whose log holds the text
bench_until_message = mkdir -p $(3) && for seed in $$(seq 1 $(HANDSHAKE_SEEDS)); do \
	timeout $(BENCH_SEED_TIMEOUT) $(SIMULATOR) sim -f $(1) --top $(2) --seed $$seed --threads 1 > $(3)/seed$$seed.log 2>&1; \
	if grep -q -F "$(4)" $(3)/seed$$seed.log; then echo $$seed; break; fi; done

# bench_define: line of a file list that defines a macro
bench_define = +define+$(1)

# handshake_seeds: file list, log folder; prints the number of failing seeds
handshake_seeds = $(call bench_seeds,$(1),mc_handshake_tb,$(2))

# handshake_verdicts: log folder; fails where a seed ended without the bench's own verdict
# A compile error or a crash also fails a seed, and must not count as a caught fault.
handshake_verdicts = grep -L -E '^handshake: (PASS|FAIL, [0-9]+ failures)$$' $(1)/seed*.log | grep . \
	&& { echo "handshake: FAIL, a seed ended without a verdict of the bench"; exit 1; } || true

handshake-bench: $(call content,tb/unit/mc_handshake.f $(HANDSHAKE_SOURCES))
	@echo "handshake: $(HANDSHAKE_SEEDS) seeds of the crossing bench"
	@failed=$$($(call handshake_seeds,tb/unit/mc_handshake.f,$(HANDSHAKE_BUILD)/logs)); \
	if [ "$$failed" -ne 0 ]; then echo "handshake: FAIL, $$failed seeds failed, see $(HANDSHAKE_BUILD)/logs"; exit 1; fi
	@grep -L 'handshake: PASS' $(HANDSHAKE_BUILD)/logs/seed*.log | grep . && { echo "handshake: FAIL, a log has no verdict"; exit 1; } || true
	@echo "handshake: PASS"

# handshake_expect_failure: folder, quiet time, what the copy is, source folder (empty for rtl/ and tb/), file
# list with whole paths (empty for the bench's own list); fails unless some seed of the copy fails
define handshake_expect_failure
	@mkdir -p $(1)
	sed 's/SETTLE_CYCLES = 64;/SETTLE_CYCLES = $(2);/' $(4)rtl/mc_handshake.sv > $(1)/mc_handshake.sv
	@cmp -s $(4)rtl/mc_handshake.sv $(1)/mc_handshake.sv && { echo "handshake: FAIL, $(3) was not made"; exit 1; } || true
	$(if $(5),cat $(5),sed 's#^#$(4)#' tb/unit/mc_handshake.f) | sed 's#^$(4)rtl/mc_handshake.sv$$#$(1)/mc_handshake.sv#' \
	    > $(1)/files.f
	@grep -qx '$(1)/mc_handshake.sv' $(1)/files.f || { echo "handshake: FAIL, the file list of $(3) misses the copy"; exit 1; }
	@rm -f $(1)/logs/seed*.log
	@failed=$$($(call handshake_seeds,$(1)/files.f,$(1)/logs)); \
	if [ "$$failed" -eq 0 ]; then echo "handshake: FAIL, every seed passed $(3)"; exit 1; fi; \
	echo "handshake: $(3) failed $$failed of $(HANDSHAKE_SEEDS) seeds, as it must"
	@$(call handshake_verdicts,$(1)/logs)
endef

handshake-bench-fault: $(call content,tb/unit/mc_handshake.f $(HANDSHAKE_SOURCES))
	$(call handshake_expect_failure,$(HANDSHAKE_BUILD)/fault,1,the planted fault)

handshake-bench-short: $(call content,tb/unit/mc_handshake.f $(HANDSHAKE_SOURCES))
	$(call handshake_expect_failure,$(HANDSHAKE_BUILD)/short,$(HANDSHAKE_SHORT_SETTLE),a quiet time of $(HANDSHAKE_SHORT_SETTLE) cycles)
.PHONY: handshake-bench handshake-bench-fault handshake-bench-short
