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
