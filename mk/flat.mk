# Flat timing across both levels

# Variables here are recursive, because this file is read before the partition's settings.
FLAT_BUILD = build/flat
FLAT_CORNERS = SS TT FF
FLAT_THREADS = 1
FLAT_TIMEOUT = 1800

# Netlists and parasitics that sign-off writes for each level
# While the top's whole sign-off run is being redone, point the top's two at its ECO run:
# FLAT_TOP_NETLIST=build/bevel_mc/so_eco/layout/final.v FLAT_TOP_PARASITICS=build/bevel_mc/so_eco/parasitics
FLAT_TOP_NETLIST ?= build/signoff/bevel_mc/layout/final.v
FLAT_TOP_PARASITICS ?= build/signoff/bevel_mc/parasitics
FLAT_PIPE_NETLIST ?= build/signoff/mc_pipe/layout/final.v
FLAT_PIPE_PARASITICS ?= build/signoff/mc_pipe/parasitics

# Constraints of the functional mode, flat
FLAT_SDC = flow/flat/func.sdc

# Expected instances
FLAT_PARTITIONS = 8
FLAT_MACROS_PER_PARTITION = 4

# Core clock limits of the specification (Bevel-MC specification, section Clock tree budget)
FLAT_LIMITED_CLOCKS = clk
FLAT_INSERTION_LIMIT_PS ?= 600
FLAT_SKEW_LIMIT_PS ?= 100

FLAT_ENV = FLAT_BUILD=$(FLAT_BUILD) FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_THREADS=$(FLAT_THREADS) \
	FLAT_TIMEOUT=$(FLAT_TIMEOUT) FLAT_SDC=$(FLAT_SDC) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
	FLAT_PIPE_NETLIST=$(FLAT_PIPE_NETLIST) FLAT_PIPE_PARASITICS=$(FLAT_PIPE_PARASITICS) \
	FLAT_PARTITION_MODULE=mc_pipe FLAT_MACRO=fakeram_256x64 \
	FLAT_MACRO_LIB=$(filter %/fakeram_256x64.lib,$(MACRO_LIBS)) \
	FLAT_LIBS_SS="$(call pipe_libs,SS)" FLAT_LIBS_TT="$(call pipe_libs,TT)" FLAT_LIBS_FF="$(call pipe_libs,FF)" \
	FLAT_PARTITIONS=$(FLAT_PARTITIONS) FLAT_MACROS_PER_PARTITION=$(FLAT_MACROS_PER_PARTITION) \
	FLAT_LIMITED_CLOCKS="$(FLAT_LIMITED_CLOCKS)" \
	FLAT_INSERTION_LIMIT_PS=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT_PS=$(FLAT_SKEW_LIMIT_PS)

# Time both levels flat at every sign-off corner, with and without derates
flat-timing:
	@$(FLAT_ENV) flow/flat/run.sh

# Check that the flat run fails on bad inputs
# Each case must fail with the message given. The last two judge the results of the last flat-timing run.
FLAT_FAULTS = $(FLAT_BUILD)/faults

# flat_expect_failure: case name, command, message that the output must hold
define flat_expect_failure
	@echo "Flat fault $(1): running"
	@if $(2) > $(FLAT_FAULTS)/$(1).log 2>&1; then \
	    echo "Flat fault $(1): the check passed, so it is broken"; exit 1; fi
	@if ! grep -q "$(3)" $(FLAT_FAULTS)/$(1).log; then \
	    echo "Flat fault $(1): failed without '$(3)'"; tail -5 $(FLAT_FAULTS)/$(1).log; exit 1; fi
	@echo "Flat fault $(1): failed as expected: `grep -m1 "$(3)" $(FLAT_FAULTS)/$(1).log`"
endef

flat_summary = python3 flow/flat/summary.py --corners $(FLAT_CORNERS) --partitions $(FLAT_PARTITIONS) \
	--macros $(FLAT_MACROS_PER_PARTITION) --limited $(FLAT_LIMITED_CLOCKS) --skew-limit $(FLAT_SKEW_LIMIT_PS)

flat-timing-fault:
	@rm -rf $(FLAT_FAULTS)
	@mkdir -p $(FLAT_FAULTS)/no_spef $(FLAT_FAULTS)/one_net_spef $(FLAT_FAULTS)/missing_section
	@for corner in $(FLAT_CORNERS); do test -f $(FLAT_BUILD)/$$corner/results.tsv || \
	    { echo "Flat fault: no results of $$corner, run make flat-timing first"; exit 1; }; done
	$(call flat_expect_failure,missing_spef,\
	    $(FLAT_ENV) FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_FAULTS)/missing_spef_run FLAT_PIPE_PARASITICS=$(FLAT_FAULTS)/no_spef \
	    flow/flat/run.sh,missing partition_parasitics)
	$(call flat_expect_failure,unlinked,\
	    $(FLAT_ENV) FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_FAULTS)/unlinked_run FLAT_PIPE_NETLIST=$(FLAT_TOP_NETLIST) \
	    flow/flat/run.sh,the link left unresolved cells)
	@awk '/^\*D_NET/ {nets++} nets < 2' $(FLAT_PIPE_PARASITICS)/SS.spef > $(FLAT_FAULTS)/one_net_spef/SS.spef
	$(call flat_expect_failure,one_net_spef,\
	    $(FLAT_ENV) FLAT_CORNERS=SS FLAT_BUILD=$(FLAT_FAULTS)/one_net_spef_run FLAT_PIPE_PARASITICS=$(FLAT_FAULTS)/one_net_spef \
	    flow/flat/run.sh,drivers with loads but no parasitics)
	$(call flat_expect_failure,insertion_limit,\
	    $(flat_summary) --build $(FLAT_BUILD) --insertion-limit 100,clk insertion derated: .* over the limit of 100 ps)
	@for corner in $(FLAT_CORNERS); do mkdir -p $(FLAT_FAULTS)/missing_section/$$corner; \
	    awk -F '\t' '$$3 != "hold"' $(FLAT_BUILD)/$$corner/results.tsv > $(FLAT_FAULTS)/missing_section/$$corner/results.tsv; done
	$(call flat_expect_failure,missing_section,\
	    $(flat_summary) --build $(FLAT_FAULTS)/missing_section --insertion-limit $(FLAT_INSERTION_LIMIT_PS),no hold slack)

.PHONY: flat-timing flat-timing-fault
