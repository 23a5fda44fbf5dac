# Project checks outside sign-off

CHECKS_BUILD = build/checks
CHECKS_THREADS = 2
CHECKS_TIMEOUT = 1800
CHECKS_CASES = tests/cases
comma := ,
space := $(subst ,, )

# Partition outputs
# This file is read before the partition's settings, so the paths in prerequisites are spelled out.
CHECKS_PIPE_BUILD = build/mc_pipe

# Largest SLVT share of the standard cells, in percent
SLVT_LIMIT_PCT = 35

# Cell models, written from the slow Liberty of both flavours for the cells that the netlists use
CELL_MODEL_SCRIPTS = tests/scan_shift/cell_models.py
cell_models = python3 tests/scan_shift/cell_models.py --out $(1) --cells $(subst $(space),$(comma),$(strip $(2))) \
	$(PIPE_SLOW_LIBS)

# Layout outputs that the checks read
# The clock tree stage stitches the pipe's chains again in clock tree order and rewrites the list.
$(CHECKS_PIPE_BUILD)/scan_chains.txt: $(CHECKS_PIPE_BUILD)/8_cts.odb
$(TOP_BUILD)/scan_chains.txt $(TOP_BUILD)/place.v: $(TOP_PLACED)

# Scan shift

SCAN_SHIFT_SCRIPTS = tests/scan_shift/scan_shift.py tests/scan_shift/netlist.py $(CELL_MODEL_SCRIPTS)
SCAN_SHIFT_PIPE = $(CHECKS_BUILD)/scan_shift_pipe
SCAN_SHIFT_PIPE_NETLIST ?= $(CHECKS_PIPE_BUILD)/10_route.v
SCAN_SHIFT_PIPE_CHAINS ?= $(CHECKS_PIPE_BUILD)/scan_chains.txt
SCAN_SHIFT_TOP = $(CHECKS_BUILD)/scan_shift_top
SCAN_SHIFT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
SCAN_SHIFT_TOP_CHAINS ?= $(TOP_BUILD)/scan_chains.txt

# scan_shift: build folder, netlist, top module, chain list, partition arguments
define scan_shift
	@mkdir -p $(1)
	$(call cell_models,$(1)/cells.v,$(2) $(6))
	python3 tests/scan_shift/scan_shift.py --netlist $(2) --top $(3) --chains $(4) $(5) \
	    --cells $(1)/cells.v --model tb/fakeram_256x64.sv --build $(1) \
	    --threads $(CHECKS_THREADS) --timeout $(CHECKS_TIMEOUT)
endef

scan-shift-pipe: $(call content,$(SCAN_SHIFT_SCRIPTS) tb/fakeram_256x64.sv) \
		$(SCAN_SHIFT_PIPE_NETLIST) $(SCAN_SHIFT_PIPE_CHAINS)
	$(call scan_shift,$(SCAN_SHIFT_PIPE),$(SCAN_SHIFT_PIPE_NETLIST),mc_pipe,$(SCAN_SHIFT_PIPE_CHAINS))

# The pipe's chains pass through the top, so the pipe's netlist of the same stage goes in too.
scan-shift-top: $(call content,$(SCAN_SHIFT_SCRIPTS) tb/fakeram_256x64.sv) \
		$(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_TOP_CHAINS) $(SCAN_SHIFT_PIPE_NETLIST) $(SCAN_SHIFT_PIPE_CHAINS)
	$(call scan_shift,$(SCAN_SHIFT_TOP),$(SCAN_SHIFT_TOP_NETLIST),bevel_mc,$(SCAN_SHIFT_TOP_CHAINS),\
	    --partition mc_pipe=$(SCAN_SHIFT_PIPE_NETLIST)$(comma)$(SCAN_SHIFT_PIPE_CHAINS),$(SCAN_SHIFT_PIPE_NETLIST))

.PHONY: scan-shift-pipe scan-shift-top

# Four-state simulation after reset

FOUR_STATE_PIPE = $(CHECKS_BUILD)/four_state_pipe
FOUR_STATE_PIPE_NETLIST ?= $(CHECKS_PIPE_BUILD)/synth.v
FOUR_STATE_TOP = $(CHECKS_BUILD)/four_state_top
FOUR_STATE_TOP_NETLIST ?= $(TOP_SYNTH)
FOUR_STATE_TOP_PIPE ?= $(CHECKS_PIPE_BUILD)/synth.v

# four_state: build folder, testbench, netlists
define four_state
	@mkdir -p $(1)
	$(call cell_models,$(1)/cells.v,$(3))
	@printf '%s\n' $(1)/cells.v tb/fakeram_256x64.sv $(3) tests/four_state/$(2).sv > $(1)/files.f
	@echo "four_state: simulating $(2) on $(3)"
	@status=0; ( $(call four_state_sim,$(1)/files.f,$(2),$(1)/sim.log) ) || status=$$?; \
	if [ $$status -eq 124 ]; then echo "four_state: FAIL, the simulation ran past $(CHECKS_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q '^four_state_tb: PASS' $(1)/sim.log; then \
	    echo "four_state: FAIL, exit $$status, see $(1)/sim.log"; exit 1; fi
	@echo "four_state: PASS"
endef

four-state-pipe: $(call content,$(CELL_MODEL_SCRIPTS) tests/four_state/mc_pipe_four_state_tb.sv tb/fakeram_256x64.sv) \
		$(FOUR_STATE_PIPE_NETLIST)
	$(call four_state,$(FOUR_STATE_PIPE),mc_pipe_four_state_tb,$(FOUR_STATE_PIPE_NETLIST))

four-state-top: $(call content,$(CELL_MODEL_SCRIPTS) tests/four_state/bevel_mc_four_state_tb.sv tb/fakeram_256x64.sv) \
		$(FOUR_STATE_TOP_NETLIST) $(FOUR_STATE_TOP_PIPE)
	$(call four_state,$(FOUR_STATE_TOP),bevel_mc_four_state_tb,$(FOUR_STATE_TOP_PIPE) $(FOUR_STATE_TOP_NETLIST))

.PHONY: four-state-pipe four-state-top

# SLVT share

SLVT_PIPE_DEF ?= $(CHECKS_PIPE_BUILD)/final.def
SLVT_PIPE_LEF = $(CHECKS_PIPE_BUILD)/views/mc_pipe.lef
SLVT_TOP_DEF ?= $(TOP_FINAL_DEF)
SLVT_LEFS = $(addprefix --lef ,$(PIPE_CELL_LEFS) $(ASAP7)/lef/fakeram_256x64.lef)

slvt-pipe: $(call content,tests/check_slvt.py) $(SLVT_PIPE_DEF)
	python3 tests/check_slvt.py $(SLVT_PIPE_DEF) $(SLVT_LEFS) --limit $(SLVT_LIMIT_PCT)

# The top's own cells, and the whole block with each partition's cells counted eight times
slvt-top: $(call content,tests/check_slvt.py) $(SLVT_TOP_DEF) $(SLVT_PIPE_DEF) $(SLVT_PIPE_LEF)
	python3 tests/check_slvt.py $(SLVT_TOP_DEF) $(SLVT_LEFS) --lef $(SLVT_PIPE_LEF) --limit $(SLVT_LIMIT_PCT) \
	    --partition mc_pipe=$(SLVT_PIPE_DEF)

.PHONY: slvt-pipe slvt-top

# Bad inputs
# Each case must make its check fail with the message in its expect.txt.

# expect_check_failure: case folder, command
define expect_check_failure
	@echo "check case $(notdir $(1)): running"
	@mkdir -p $(CHECKS_BUILD)/cases
	@if ( $(2) ) > $(CHECKS_BUILD)/cases/$(notdir $(1)).log 2>&1; then \
	    echo "check case $(notdir $(1)): FAIL, the check passed a bad input"; exit 1; fi
	@if ! grep -qF "$$(cat $(1)/expect.txt)" $(CHECKS_BUILD)/cases/$(notdir $(1)).log; then \
	    echo "check case $(notdir $(1)): FAIL, the check failed without '$$(cat $(1)/expect.txt)'"; \
	    tail -5 $(CHECKS_BUILD)/cases/$(notdir $(1)).log; exit 1; fi
	@echo "check case $(notdir $(1)): failed as expected: $$(cat $(1)/expect.txt)"
endef

SCAN_CASES = $(CHECKS_CASES)/scan_shift
scan_shift_case = $(call cell_models,$(CHECKS_BUILD)/cases/scan_cells.v,$(1)) > /dev/null && \
	python3 tests/scan_shift/scan_shift.py --netlist $(1) --top scan_case --chains $(2) \
	--cells $(CHECKS_BUILD)/cases/scan_cells.v --build $(CHECKS_BUILD)/cases/$(3) --threads $(CHECKS_THREADS) --timeout 600

FOUR_STATE_CASES = $(CHECKS_CASES)/four_state
SLVT_CASES = $(CHECKS_CASES)/slvt
SLVT_CASE_LEFS = $(addprefix --lef ,$(PIPE_CELL_LEFS))

check-cases: $(call content,$(SCAN_SHIFT_SCRIPTS) tests/check_slvt.py tests/four_state/mc_pipe_four_state_tb.sv)
	@mkdir -p $(CHECKS_BUILD)/cases
	@echo "check case scan_good: running"
	@$(call scan_shift_case,$(SCAN_CASES)/good.v,$(SCAN_CASES)/chains.txt,scan_good) \
	    > $(CHECKS_BUILD)/cases/scan_good.log 2>&1 || { tail -5 $(CHECKS_BUILD)/cases/scan_good.log; \
	    echo "check case scan_good: FAIL, the good netlist did not pass"; exit 1; }
	@echo "check case scan_good: passed"
	$(call expect_check_failure,$(SCAN_CASES)/cut_scan_input,\
	    $(call scan_shift_case,$(SCAN_CASES)/cut_scan_input/netlist.v,$(SCAN_CASES)/chains.txt,cut_scan_input))
	$(call expect_check_failure,$(SCAN_CASES)/gate_without_test_enable,\
	    $(call scan_shift_case,$(SCAN_CASES)/gate_without_test_enable/netlist.v,$(SCAN_CASES)/chains.txt,gate_without_test_enable))
	$(call expect_check_failure,$(SCAN_CASES)/short_chain_list,\
	    $(call scan_shift_case,$(SCAN_CASES)/good.v,$(SCAN_CASES)/short_chain_list/chains.txt,short_chain_list))
	$(call expect_check_failure,$(FOUR_STATE_CASES)/uninitialized_status,\
	    $(call cell_models,$(CHECKS_BUILD)/cases/four_state_cells.v,$(FOUR_STATE_CASES)/uninitialized_status/netlist.v) && \
	    printf '%s\n' $(CHECKS_BUILD)/cases/four_state_cells.v $(FOUR_STATE_CASES)/uninitialized_status/netlist.v \
	        tests/four_state/mc_pipe_four_state_tb.sv > $(CHECKS_BUILD)/cases/four_state.f && \
	    $(call four_state_sim,$(CHECKS_BUILD)/cases/four_state.f,mc_pipe_four_state_tb,$(CHECKS_BUILD)/cases/four_state_sim.log))
	$(call expect_check_failure,$(SLVT_CASES)/too_many_slvt,\
	    python3 tests/check_slvt.py $(SLVT_CASES)/too_many_slvt/design.def $(SLVT_CASE_LEFS) --limit $(SLVT_LIMIT_PCT))
	$(call expect_check_failure,$(SLVT_CASES)/truncated,\
	    python3 tests/check_slvt.py $(SLVT_CASES)/truncated/design.def $(SLVT_CASE_LEFS) --limit $(SLVT_LIMIT_PCT))
	@echo "check cases: every bad input failed its check"

.PHONY: check-cases

# Register crossing of release 1.1
# The crossing bench runs its seeds on the patched crossing, which adds the output core_down and leaves the
# bench's own ports as they were.
# Later releases run these benches again on their own copies, in a make that names the copy's folder
# (ECO_SRC), its release and its check folder.
ECO_BENCH_RELEASE = release 1.1
HANDSHAKE_ECO_BUILD = $(CHECKS_BUILD)/handshake_eco
HANDSHAKE_SHORT_ECO = a quiet time of $(HANDSHAKE_SHORT_SETTLE) cycles in $(ECO_BENCH_RELEASE)

handshake-bench-eco: $(ECO_SOURCES_DONE)
	@mkdir -p $(HANDSHAKE_ECO_BUILD)
	sed 's#^#$(ECO_SRC)/#' $(ECO_SRC)/tb/unit/mc_handshake.f > $(HANDSHAKE_ECO_BUILD)/files.f
	@echo "handshake: $(HANDSHAKE_SEEDS) seeds of the crossing bench on $(ECO_BENCH_RELEASE)"
	@rm -f $(HANDSHAKE_ECO_BUILD)/logs/seed*.log
	@failed=$$($(call handshake_seeds,$(HANDSHAKE_ECO_BUILD)/files.f,$(HANDSHAKE_ECO_BUILD)/logs)); \
	if [ "$$failed" -ne 0 ]; then echo "handshake: FAIL, $$failed seeds failed, see $(HANDSHAKE_ECO_BUILD)/logs"; exit 1; fi
	@$(call handshake_verdicts,$(HANDSHAKE_ECO_BUILD)/logs)
	@echo "handshake: PASS on $(ECO_BENCH_RELEASE)"

handshake-bench-short-eco: $(ECO_SOURCES_DONE)
	$(call handshake_expect_failure,$(HANDSHAKE_ECO_BUILD)/short,$(HANDSHAKE_SHORT_SETTLE),$(HANDSHAKE_SHORT_ECO),$(ECO_SRC)/)

handshake-bench-fault-eco: $(ECO_SOURCES_DONE)
	$(call handshake_expect_failure,$(HANDSHAKE_ECO_BUILD)/fault,1,the planted fault in $(ECO_BENCH_RELEASE),$(ECO_SRC)/)

.PHONY: handshake-bench-eco handshake-bench-short-eco handshake-bench-fault-eco

# Register port
# The port bench drives AHB-Lite transfers through the slave and the crossing, with the clocks and resets of the
# crossing bench and a second rst_n pulse as the bus side closes its clear. Release 1.0 starts a request while
# the clear is closed between the two answers, so port-bench fails on it and stays as a listed miss. Release 1.1
# keeps the same issue state and fails too, at clocks that it does not allow.
PORT_BUILD = $(CHECKS_BUILD)/port
PORT_SOURCES = $(shell cat tb/unit/mc_register_port.f)
PORT_ECO_LIST = $(PORT_BUILD)/release_1_1/files.f
PORT_VERDICT = ^port: (PASS|FAIL, [0-9]+ failures)$$

$(PORT_ECO_LIST): $(ECO_SOURCES_DONE)
	@mkdir -p $(@D)
	{ echo '$(call bench_define,RELEASE_1_1)'; sed 's#^#$(ECO_SRC)/#' $(ECO_SRC)/tb/unit/mc_register_port.f; } > $@

# port_summary: log folder; prints what the seeds reached and the waits of release 1.1
port_summary = echo "port: $$(grep -l 'with an access pending [1-9]' $(1)/seed*.log | wc -l) seeds reached the window \
	between two answers with an access pending, $$(grep -l 'issue waits across a core reset [1-9]' $(1)/seed*.log | wc -l) \
	had the slave waiting to issue as core_up fell"; \
	sed -n 's/^port: \([a-z]*\) clocks, largest held wait \([0-9]*\) .* bound \([0-9]*\); ERROR wait \([0-9]*\) to \([0-9]*\) .*/\1 \2 \3 \4 \5/p' \
	    $(1)/seed*.log | sort | awk '{ seeds[$$1]++; if ($$2 > held[$$1]) { held[$$1] = $$2; bound[$$1] = $$3 } \
	    if (!($$1 in low) || $$4 < low[$$1]) low[$$1] = $$4; if ($$5 > high[$$1]) high[$$1] = $$5 } \
	    END { for (ratio in seeds) printf "port: %s clocks, %d seeds: largest held wait %d wait states (bound %d), ERROR wait %d to %d\n", \
	    ratio, seeds[ratio], held[ratio], bound[ratio], low[ratio], high[ratio] }'

# port_bench: log folder, file list, release
define port_bench
	@echo "port: $(HANDSHAKE_SEEDS) seeds of the register port bench on $(3)"
	@mkdir -p $(1) && rm -f $(1)/seed*.log
	@failed=$$($(call bench_seeds,$(2),mc_register_port_tb,$(1))); \
	$(call port_summary,$(1)); \
	if grep -L -E '$(PORT_VERDICT)' $(1)/seed*.log | grep .; then \
	    echo "port: FAIL, a seed ended without a verdict of the bench"; exit 1; fi; \
	if [ "$$failed" -ne 0 ]; then echo "port: FAIL, $$failed seeds failed on $(3), see $(1)"; \
	    grep -m1 ': FAIL ' $(1)/seed*.log | sed 's#^$(1)/#port:   #' | head -5; exit 1; fi
	@echo "port: PASS on $(3)"
endef

port-bench: $(call content,tb/unit/mc_register_port.f $(PORT_SOURCES))
	$(call port_bench,$(PORT_BUILD)/release_1_0/logs,tb/unit/mc_register_port.f,release 1.0)

port-bench-eco: $(PORT_ECO_LIST)
	$(call port_bench,$(PORT_BUILD)/release_1_1/logs,$(PORT_ECO_LIST),$(ECO_BENCH_RELEASE))

# Bad inputs of the port bench
# Each copy breaks one rule of the port or the crossing, and some seed must fail with the message of each
# check named for it. Every seed that ran must end in the bench's own verdict.

# port_fault: name, source, sed program, messages separated by ;, file list
PORT_FAULTS = $(PORT_BUILD)/faults

define port_fault
	@mkdir -p $(PORT_FAULTS)/$(1) && rm -f $(PORT_FAULTS)/$(1)/seed*.log
	@sed '$(3)' $(2) > $(PORT_FAULTS)/$(1)/$(notdir $(2))
	@cmp -s $(2) $(PORT_FAULTS)/$(1)/$(notdir $(2)) && { echo "port: FAIL, the copy $(1) was not made"; exit 1; } || true
	@sed 's#^.*/$(notdir $(2))$$#$(PORT_FAULTS)/$(1)/$(notdir $(2))#' $(5) > $(PORT_FAULTS)/$(1)/files.f
	@echo "port: fault $(1): running"
	@echo '$(strip $(4))' | tr ';' '\n' | while read -r message; do \
	    seed=$$($(call bench_until_message,$(PORT_FAULTS)/$(1)/files.f,mc_register_port_tb,$(PORT_FAULTS)/$(1),FAIL $$message:)); \
	    if [ -z "$$seed" ]; then echo "port: FAIL, no seed failed the fault $(1) with '$$message'"; exit 1; fi; \
	    echo "port: fault $(1) failed seed $$seed with '$$message', as it must"; \
	done
	@grep -L -E '$(PORT_VERDICT)' $(PORT_FAULTS)/$(1)/seed*.log | grep . \
	    && { echo "port: FAIL, a seed of the fault $(1) ended without a verdict of the bench"; exit 1; } || true
endef

PORT_ECO_SLAVE = $(ECO_SRC)/rtl/mc_ahb_slave.sv
PORT_ECO_CROSSING = $(ECO_SRC)/rtl/mc_handshake.sv

port-bench-faults: $(PORT_ECO_LIST) $(call content,tb/unit/mc_register_port.f $(PORT_SOURCES))
	$(call port_fault,hold_on_down,$(PORT_ECO_SLAVE),s/end else if (core_up) begin/end else if (!core_down) begin/,\
	    start between the two answers,$(PORT_ECO_LIST))
	$(call port_fault,quiet_time_1,$(PORT_ECO_CROSSING),s/SETTLE_CYCLES = 64;/SETTLE_CYCLES = 1;/,\
	    execution not started by the bus,$(PORT_ECO_LIST))
	$(call port_fault,execute_while_following,$(PORT_ECO_CROSSING),s/if (!core_rst_n || follow) begin/if (!core_rst_n) begin/,\
	    executed twice,$(PORT_ECO_LIST))
	$(call port_fault,okay_on_error,$(PORT_ECO_SLAVE),s/state_next = response_error ? ERROR_FIRST : DONE;/state_next = DONE;/,\
	    OKAY without an execution,$(PORT_ECO_LIST))
	$(call port_fault,error_on_okay,$(PORT_ECO_SLAVE),s/state_next = response_error ? ERROR_FIRST : DONE;/state_next = ERROR_FIRST;/,\
	    ERROR after an execution;ERROR without a core reset,$(PORT_ECO_LIST))
	$(call port_fault,early_response,$(PORT_ECO_CROSSING),/^        if (access_valid) begin$$/s/access_valid/request_core != request_seen/,\
	    data not from the core,$(PORT_ECO_LIST))
	$(call port_fault,refuse_held,$(PORT_ECO_SLAVE),s/state_next = core_up ? ISSUE : HOLD;/state_next = core_up ? ISSUE : ERROR_FIRST;/,\
	    no OKAY after a minimum pulse,$(PORT_ECO_LIST))
	$(call port_fault,no_reset_seen,$(PORT_ECO_SLAVE),s/state_next = reset_seen ? ISSUE : ERROR_FIRST;/state_next = ISSUE;/,\
	    no ERROR after a short pulse,$(PORT_ECO_LIST))
	$(call port_fault,down_samples_4,$(PORT_ECO_SLAVE),s/DOWN_SAMPLES = 8;/DOWN_SAMPLES = 4;/,\
	    no ERROR after a short pulse;ERROR wait not 8,$(PORT_ECO_LIST))
	$(call port_fault,no_hold_timeout,$(PORT_ECO_SLAVE),s/assign hold_timeout = /assign hold_timeout = core_up \&\& /,\
	    no ERROR after a second reset,$(PORT_ECO_LIST))
	$(call port_fault,quiet_time_100,$(PORT_ECO_CROSSING),s/SETTLE_CYCLES = 64;/SETTLE_CYCLES = 100;/,\
	    held wait over the bound,$(PORT_ECO_LIST))
	$(call port_fault,write_as_read,$(PORT_ECO_SLAVE),s/assign request       = {write_q$(comma)/assign request       = {write_q \&\& !write_q$(comma)/,\
	    write lost after a minimum pulse,$(PORT_ECO_LIST))
	$(call port_fault,identity_refused,$(PORT_ECO_SLAVE),s/if (!word_size) begin/if (!word_size || !core_up) begin/,\
	    ID or unmapped,$(PORT_ECO_LIST))
	$(call port_fault,halfword_taken,$(PORT_ECO_SLAVE),s/assign word_size     = ahb_hsize == 3.b010;/assign word_size     = ahb_hsize != 0;/,\
	    wrong size,$(PORT_ECO_LIST))
	$(call port_fault,one_cycle_error,$(PORT_ECO_SLAVE),s/hresp_q     <= state_next == ERROR_FIRST || /hresp_q     <= /,\
	    protocol,$(PORT_ECO_LIST))
	$(call port_fault,no_acknowledge,$(PORT_ECO_CROSSING),s/acknowledge_toggle <= request_seen;/acknowledge_toggle <= acknowledge_toggle;/,\
	    hang,$(PORT_ECO_LIST))
	$(call port_fault,release_1_0_ungated,rtl/mc_ahb_slave.sv,s/if (!word_size || !core_up) begin/if (!word_size) begin/,\
	    taken with core_up low,tb/unit/mc_register_port.f)
	@echo "port: every bad input failed its check"

.PHONY: port-bench port-bench-eco port-bench-faults

# Crossing and port benches of release 1.2
# The grade keeps release 1.1's slowest hclk of 13.635 ns, which is 16.4 periods of its 833 ps clk, while both
# benches draw their clocks from release 1.1's ranges with the slowest hclk at 15 clk periods. Each bench runs
# from a copy in which only the clock selection is changed, and for the port bench the range of clocks in which
# it runs its release 1.1 cases. Every seed takes clk at the grade's period and hclk at 2.5 ns or 13.635 ns
# with even odds, and every check is kept. The copy fails unless each sed expression changed exactly one line.
# The grade's period is read from its clock constraint, spelled out here because the grade's settings are read
# later.
GRADE_BENCH_CLOCK_SDC = constraints/clock_1200.sdc
GRADE_BENCH_CLK = $(shell sed -n 's/^set clk_period \([0-9][0-9]*\)$$/\1/p' $(GRADE_BENCH_CLOCK_SDC))
GRADE_BENCH_HCLK = 2500
GRADE_BENCH_SLOW_HCLK = 13635
GRADE_BENCH_CLOCKS = $(GRADE_BENCH_CLK) ps with hclk at $(GRADE_BENCH_HCLK) or $(GRADE_BENCH_SLOW_HCLK) ps

GRADE_BENCH_RELEASE = release 1.2

# bench_1200: release 1.1's bench, command that prints its file list, build folder, sed expressions
define bench_1200
	@test -n "$(GRADE_BENCH_CLK)" || { echo "$(notdir $(1)): FAIL, no clk period in $(GRADE_BENCH_CLOCK_SDC)"; exit 1; }
	@mkdir -p $(3)
	sed $(4) $(1) > $(3)/$(notdir $(1))
	@changed=$$(diff $(1) $(3)/$(notdir $(1)) | grep -c '^>'); \
	if [ "$$changed" -ne $(words $(filter -e,$(4))) ]; then \
	    echo "$(notdir $(1)): FAIL, the clock selection changed $$changed lines, not $(words $(filter -e,$(4)))"; exit 1; fi
	$(2) | sed 's#^.*/$(notdir $(1))$$#$(3)/$(notdir $(1))#' > $@
	@grep -qx '$(3)/$(notdir $(1))' $@ || { echo "$(notdir $(1)): FAIL, the file list misses the copy"; exit 1; }
endef

# clock_pairs: log folder, bench, field of hclk in the bench's first line, field of the edge offset (0 for none);
# prints, for each hclk period, the seeds, how many failed or had their first edges together, and the longest
# closed clear, and fails unless both periods ran
clock_pairs = awk -v bench=$(2) '$$1 == bench ":" && $$2 == "seed" { hclk[FILENAME] = $$$(3); \
	    if (/coincident edges/ || ($(4) && $$$(4) == 0)) aligned[hclk[FILENAME]]++ } \
	/longest closed clear/ { if ($$(NF - 2) > closed[FILENAME]) closed[FILENAME] = $$(NF - 2) } \
	/: FAIL, [0-9]+ failures$$/ { failed[FILENAME] = 1 } \
	/release 1.1 cases not run/ { skipped[FILENAME] = 1 } \
	END { for (name in hclk) { period = hclk[name]; seeds[period]++; failures[period] += failed[name]; \
	        skips[period] += skipped[name]; if (closed[name] > longest[period]) longest[period] = closed[name] } \
	    for (period in seeds) { periods++; \
	        printf "%s: clk $(GRADE_BENCH_CLK) ps, hclk %s ps: %d seeds, %d failed, %d with the first edges together", \
	            bench, period, seeds[period], failures[period], aligned[period]; \
	        if (bench == "handshake") printf ", longest closed clear %d clk cycles", longest[period]; \
	        else printf ", release 1.1 cases skipped in %d", skips[period]; \
	        printf "\n" } \
	    if (periods != 2) { printf "%s: FAIL, the seeds ran at %d hclk periods, not 2\n", bench, periods; exit 1 } }' \
	$(1)/seed*.log

# Crossing bench
HANDSHAKE_1200_BUILD = $(CHECKS_BUILD)/handshake_1200
HANDSHAKE_1200_LIST = $(HANDSHAKE_1200_BUILD)/files.f
HANDSHAKE_ECO_FILES = sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/unit/mc_handshake.f
HANDSHAKE_1200_CLOCKS = \
	-e 's/^        mode = between(0, 4);$$/        mode = 4 * between(0, 1);/' \
	-e 's/clk_period  = between(850, 950);/clk_period  = $(GRADE_BENCH_CLK);/' \
	-e 's/hclk_period = between(2400, 2600);/hclk_period = $(GRADE_BENCH_HCLK);/' \
	-e 's/clk_period  = between(800, 1000);/clk_period  = $(GRADE_BENCH_CLK);/' \
	-e 's/hclk_period = 15 \* clk_period;/hclk_period = $(GRADE_BENCH_SLOW_HCLK);/'

# The short copy's quiet time is the longest closed clear that the bench reaches at 13.635 ns,
# ceil(2 T_hclk / T_clk) = 33 clk cycles, two under the grade's smallest safe quiet time of 35.
HANDSHAKE_1200_SHORT_SETTLE = 33
HANDSHAKE_1200_SHORT = a quiet time of $(HANDSHAKE_1200_SHORT_SETTLE) cycles in $(GRADE_BENCH_RELEASE) at $(GRADE_BENCH_CLOCKS)

$(HANDSHAKE_1200_LIST): $(ECO_SOURCES_DONE) $(call content,mk/checks.mk $(GRADE_BENCH_CLOCK_SDC))
	$(call bench_1200,$(ECO_SRC)/tb/unit/mc_handshake_tb.sv,$(HANDSHAKE_ECO_FILES),$(HANDSHAKE_1200_BUILD),\
	    $(HANDSHAKE_1200_CLOCKS))

handshake-bench-1200: $(HANDSHAKE_1200_LIST)
	@echo "handshake: $(HANDSHAKE_SEEDS) seeds of the crossing bench on $(GRADE_BENCH_RELEASE) at $(GRADE_BENCH_CLOCKS)"
	@rm -f $(HANDSHAKE_1200_BUILD)/logs/seed*.log
	@failed=$$($(call handshake_seeds,$(HANDSHAKE_1200_LIST),$(HANDSHAKE_1200_BUILD)/logs)); \
	$(call clock_pairs,$(HANDSHAKE_1200_BUILD)/logs,handshake,8,15) || exit 1; \
	if [ "$$failed" -ne 0 ]; then echo "handshake: FAIL, $$failed seeds failed, see $(HANDSHAKE_1200_BUILD)/logs"; exit 1; fi
	@$(call handshake_verdicts,$(HANDSHAKE_1200_BUILD)/logs)
	@echo "handshake: PASS on $(GRADE_BENCH_RELEASE) at $(GRADE_BENCH_CLOCKS)"

handshake-bench-short-1200: $(HANDSHAKE_1200_LIST)
	$(call handshake_expect_failure,$(HANDSHAKE_1200_BUILD)/short,$(HANDSHAKE_1200_SHORT_SETTLE),$(HANDSHAKE_1200_SHORT),$(ECO_SRC)/,$(HANDSHAKE_1200_LIST))
	@$(call clock_pairs,$(HANDSHAKE_1200_BUILD)/short/logs,handshake,8,15)

# Port bench
# The copy also raises the upper end of the range in which the bench runs its release 1.1 cases, from 15 clk
# periods to the grade's slowest hclk of 13.635 ns. The bench's range is release 1.1's, and the grade's
# specification allows hclk down to 73.3 MHz, so without it every seed at 13.635 ns would skip those cases and
# their checks. The bounds keep the bench's own formulas.
PORT_1200_BUILD = $(CHECKS_BUILD)/port_1200
PORT_1200_LIST = $(PORT_1200_BUILD)/files.f
PORT_1200_CLOCKS = \
	-e 's/^        ratio = span(0, 4);$$/        ratio = 4 * span(0, 1);/' \
	-e 's/{850, 2000, 900, 500, 800}/{$(GRADE_BENCH_CLK), 2000, 900, 500, $(GRADE_BENCH_CLK)}/' \
	-e 's/{950, 4000, 1600, 5000, 1000}/{$(GRADE_BENCH_CLK), 4000, 1600, 5000, $(GRADE_BENCH_CLK)}/' \
	-e 's/{2400, 800, 900, 500, 0}/{$(GRADE_BENCH_HCLK), 800, 900, 500, 0}/' \
	-e 's/{2600, 1600, 1600, 5000, 0}/{$(GRADE_BENCH_HCLK), 1600, 1600, 5000, 0}/' \
	-e 's/hclk_period = ratio == 4 ? 15 \* clk_period :/hclk_period = ratio == 4 ? $(GRADE_BENCH_SLOW_HCLK) :/' \
	-e 's/ hclk_period <= 15 \* clk_period;$$/ hclk_period <= $(GRADE_BENCH_SLOW_HCLK);/'

$(PORT_1200_LIST): $(PORT_ECO_LIST) $(call content,mk/checks.mk $(GRADE_BENCH_CLOCK_SDC))
	$(call bench_1200,$(ECO_SRC)/tb/unit/mc_register_port_tb.sv,cat $(PORT_ECO_LIST),$(PORT_1200_BUILD),$(PORT_1200_CLOCKS))

port-bench-1200: $(PORT_1200_LIST)
	$(call port_bench,$(PORT_1200_BUILD)/logs,$(PORT_1200_LIST),$(GRADE_BENCH_RELEASE) at $(GRADE_BENCH_CLOCKS))
	@$(call clock_pairs,$(PORT_1200_BUILD)/logs,port,10,0)
	@grep -L '^port: release 1.1 cases run' $(PORT_1200_BUILD)/logs/seed*.log | grep . \
	    && { echo "port: FAIL, the seeds above skipped the cases of release 1.1"; exit 1; } || true

# Bad input of the port bench
# A core that executes while it still follows the request toggle runs requests twice, which the checks of every
# seed must catch at each hclk. The bench's own ratio plusarg holds every seed of a list at one clock pair, 0 for
# 2.5 ns and 4 for 13.635 ns.
$(PORT_1200_BUILD)/ratio_%.f: $(PORT_1200_LIST)
	{ echo '+ratio=$*'; cat $<; } > $@

# port_fault_1200: hclk period, ratio of the bench
define port_fault_1200
	$(call port_fault,execute_while_following_hclk_$(1),$(PORT_ECO_CROSSING),s/if (!core_rst_n || follow) begin/if (!core_rst_n) begin/,\
	    executed twice,$(PORT_1200_BUILD)/ratio_$(2).f)
	@grep -L 'hclk $(1) ps' $(PORT_FAULTS)/execute_while_following_hclk_$(1)/seed*.log | grep . \
	    && { echo "port: FAIL, a seed of the fault ran at another hclk than $(1) ps"; exit 1; } || true
endef

port-bench-fault-1200: PORT_FAULTS = $(PORT_1200_BUILD)/faults
port-bench-fault-1200: $(PORT_1200_BUILD)/ratio_0.f $(PORT_1200_BUILD)/ratio_4.f
	$(call port_fault_1200,$(GRADE_BENCH_HCLK),0)
	$(call port_fault_1200,$(GRADE_BENCH_SLOW_HCLK),4)
	@echo "port: the planted fault failed on $(GRADE_BENCH_RELEASE) at $(GRADE_BENCH_CLOCKS), as it must"

.PHONY: handshake-bench-1200 handshake-bench-short-1200 port-bench-1200 port-bench-fault-1200

# Content stamps under makes side by side
# make signoff runs several makes at once that check the same stamps; the stamp rule must survive that, and
# the rule of release 1.2's first release run, whose makes shared one temporary file a stamp, must fail it.
STAMP_RACE_BUILD = $(CHECKS_BUILD)/stamp_race

check-stamp-race:
	tests/stamps/stamp_race.sh Makefile $(STAMP_RACE_BUILD)/rule
	@if tests/stamps/stamp_race.sh tests/cases/stamp_rule_shared_temp.mk $(STAMP_RACE_BUILD)/shared_temp \
	    > $(STAMP_RACE_BUILD)/shared_temp.log 2>&1; then \
	    echo "stamp_race: FAIL, the shared temporary file passed"; exit 1; \
	else echo "stamp_race: the shared temporary file failed, as it must: $$(tail -1 $(STAMP_RACE_BUILD)/shared_temp.log)"; fi
.PHONY: check-stamp-race
