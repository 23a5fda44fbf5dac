# Commands of the synthesis, layout and equivalence tools for the ECO of release 1.1

# Synthesis of the patched top
# The script and settings are those of release 1.0, so that registers keep their names and the new cones
# take the same cells. It follows the content of the patched RTL, so a change of the testbench alone
# leaves it and the layout alone.
$(ECO_RTL): $(ECO_SOURCES_DONE) ;

$(ECO_SYNTH): $(call content,tools/top_synth.tcl $(TOP_SDC) $(ECO_RTL)) $(TOP_PIPE_LIB)
	mkdir -p $(ECO_BUILD)
	OUT_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) SLOW_LIBS="$(TOP_SLOW_LIBS)" PIPE_LIB=$(TOP_PIPE_LIB) \
	CLOCK_GATE=$(TOP_CLOCK_GATE) DONT_USE="$(TOP_DONT_USE)" RTL_FILES="$(ECO_RTL)" SDC=$(TOP_SDC) \
	$(SYNTHESIS) --run-record $(ECO_BUILD)/synth.run.json tools/top_synth.tcl 2> $(ECO_BUILD)/synth.log \
	    || { tail -20 $(ECO_BUILD)/synth.log; exit 1; }
	grep FLOW-040 $(ECO_BUILD)/synth.log

eco-synth: $(ECO_SYNTH)
.PHONY: eco-synth

# Layout of the ECO on the routed top after its hold ECO
# The rule keeps a copy of the release's DEF as the start of the frozen check, so that the check compares
# with the very layout that the ECO read.
ECO_LAYOUT_ENV = $(TOP_LAYOUT_ENV) RESULTS_DIR=$(ECO_BUILD) ECO_SOURCE_DB=$(TOP_FINAL) \
	ECO_PATCH=$(ECO_PATCH_LISTS) ECO_CHAINS=$(TOP_BUILD)/scan_chains.txt

$(ECO_FINAL) $(ECO_FINAL_DEF) &: $(call content,flow/bevel_mc_eco/eco.tcl flow/bevel_mc/read.tcl \
	    $(TOP_TIMING_INPUTS)) $(ECO_PATCH_LISTS) $(TOP_ECO_DONE)
	cp $(TOP_FINAL_DEF) $(ECO_START_DEF)
	$(ECO_LAYOUT_ENV) $(LAYOUT) -exit -no_splash -threads $(ECO_THREADS) -log $(ECO_BUILD)/eco.log \
	    flow/bevel_mc_eco/eco.tcl

eco-layout: $(ECO_FINAL_DEF)
.PHONY: eco-layout

# Equivalence of the ECO's netlists with the patched RTL
# The job is that of release 1.0 (tools/top.mk), written into the ECO's own folder.
ECO_EQUIVALENCE = $(ECO_BUILD)/equivalence

$(ECO_EQUIVALENCE)/in/reference.v: $(ECO_SYNTH)
	mkdir -p $(ECO_EQUIVALENCE)/in
	$(SYNTHESIS) ref --top bevel_mc --blackbox mc_pipe $(foreach lib,$(TOP_SLOW_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(ECO_EQUIVALENCE)/in/reference.findings \
	    -o $@ $(ECO_RTL)
	rm -rf $(ECO_EQUIVALENCE)/in/hints
	cp -r $(ECO_BUILD)/stages $(ECO_EQUIVALENCE)/in/hints
	for stage in $(ECO_EQUIVALENCE)/in/hints/*.v; do \
	    grep -q '^ *mc_pipe ' $$stage && cat $@.boxes >> $$stage || true; done

# Prove a netlist: synth (the patched synthesis) or final (after the ECO)
eco-equivalence-%: TOP_EQUIVALENCE = $(ECO_EQUIVALENCE)
eco-equivalence-%: $(ECO_EQUIVALENCE)/in/reference.v $(ECO_BUILD)/%.v
	perl -0777 -pe 's/^(module\s+bevel_mc\s*\([^;]*?)(?:\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\)))/$$1/ms; \
	    s/^(\s*)output(\s+\[36:0\]\s+scan_out\s*;)/$$1wire$$2/m' $(ECO_BUILD)/$*.v > $(ECO_EQUIVALENCE)/in/$*.v
	$(call top_equivalence_job,$*)
	cd $$(realpath $(ECO_EQUIVALENCE)) && $(EQUIVALENCE) --config $*.yaml
