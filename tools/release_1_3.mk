# Commands of the synthesis, layout and equivalence tools for the ECO of release 1.3

# Synthesis of the patched top
$(R13_SYNTH): $(call content,tools/top_synth.tcl $(TOP_SDC) $(R13_TOP_RTL)) $(TOP_PIPE_LIB)
	mkdir -p $(R13_TOP_BUILD)
	OUT_DIR=$(R13_TOP_BUILD) THREADS=$(R13_THREADS) SLOW_LIBS="$(TOP_SLOW_LIBS)" PIPE_LIB=$(TOP_PIPE_LIB) \
	CLOCK_GATE=$(TOP_CLOCK_GATE) DONT_USE="$(TOP_DONT_USE)" RTL_FILES="$(R13_TOP_RTL)" SDC=$(TOP_SDC) DESIGN_HOME=$(CURDIR) \
	$(SYNTHESIS) --run-record $(R13_TOP_BUILD)/synth.run.json tools/top_synth.tcl 2> $(R13_TOP_BUILD)/synth.log \
	    || { tail -20 $(R13_TOP_BUILD)/synth.log; exit 1; }
	grep FLOW-040 $(R13_TOP_BUILD)/synth.log

# Layout of the ECO on the signed-off top
# The rule keeps a copy of the start's DEF for the frozen check, so that the check compares with the very
# layout that the ECO read.
R13_LAYOUT_ENV = $(TOP_LAYOUT_ENV) RESULTS_DIR=$(R13_TOP_BUILD) ECO_SOURCE_DB=$(R13_START_DB) \
	ECO_PATCH=$(R13_PATCH_LISTS) ECO_CHAINS=$(R13_START_CHAINS)

$(R13_FINAL) $(R13_FINAL_DEF) $(R13_TOP_BUILD)/final.v &: $(call content,flow/bevel_mc_1_3/eco.tcl flow/bevel_mc/read.tcl \
	    $(TOP_TIMING_INPUTS)) $(R13_PATCH_LISTS) $(R13_START_DONE)
	cp $(R13_START_DEF) $(R13_START_COPY)
	$(R13_LAYOUT_ENV) $(LAYOUT) -exit -no_splash -threads $(R13_THREADS) -log $(R13_TOP_BUILD)/eco.log \
	    flow/bevel_mc_1_3/eco.tcl

# Equivalence of the ECO's netlists with the patched RTL
# The job is that of release 1.0 (tools/top.mk), written into the ECO's own folder.
R13_EQUIVALENCE = $(R13_TOP_BUILD)/equivalence

$(R13_EQUIVALENCE)/in/reference.v: $(R13_SYNTH)
	mkdir -p $(R13_EQUIVALENCE)/in
	$(SYNTHESIS) ref --top bevel_mc --blackbox mc_pipe $(foreach lib,$(TOP_SLOW_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(R13_EQUIVALENCE)/in/reference.findings \
	    -o $@ $(R13_TOP_RTL)
	rm -rf $(R13_EQUIVALENCE)/in/hints
	cp -r $(R13_TOP_BUILD)/stages $(R13_EQUIVALENCE)/in/hints
	for stage in $(R13_EQUIVALENCE)/in/hints/*.v; do \
	    grep -q '^ *mc_pipe ' $$stage && cat $@.boxes >> $$stage || true; done

# Prove a netlist: synth (the patched synthesis) or final (after the ECO)
r13-equivalence-%: TOP_EQUIVALENCE = $(R13_EQUIVALENCE)
r13-equivalence-%: $(R13_EQUIVALENCE)/in/reference.v $(R13_TOP_BUILD)/%.v
	perl -0777 -pe 's/^(module\s+bevel_mc\s*\([^;]*?)(?:\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\)))/$$1/ms; \
	    s/^(\s*)output(\s+\[36:0\]\s+scan_out\s*;)/$$1wire$$2/m' $(R13_TOP_BUILD)/$*.v > $(R13_EQUIVALENCE)/in/$*.v
	$(call top_equivalence_job,$*)
	cd $$(realpath $(R13_EQUIVALENCE)) && $(EQUIVALENCE) --config $*.yaml

# Top testbench of release 1.3 on one copy of the sources
# r13_top_bench: source folder, plusargs, log; the bench prints its verdict and exits 0 on BENCH FAIL too
r13_top_bench = sed 's\#^\#$(1)/\#' $(1)/tb/bevel_mc.f > $(3).f && \
	timeout $(CHECKS_TIMEOUT) $(SIMULATOR) sim -f $(3).f --top bevel_mc_tb --seed 1 --threads $(CHECKS_THREADS) \
	$(2) > $(3) 2>&1; status=$$?; [ $$status -ne 124 ] || echo "tests: the run was cut off after $(CHECKS_TIMEOUT) s" >> $(3)
