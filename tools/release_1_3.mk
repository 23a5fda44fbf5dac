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

# r13_without_scan_out: netlist, copy; the copy's top has no scan_out port, as the reference
r13_without_scan_out = perl -0777 -pe 's/^(module\s+bevel_mc\s*\([^;]*?)(?:\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\)))/$$1/ms; \
	    s/^(\s*)output(\s+\[36:0\]\s+scan_out\s*;)/$$1wire$$2/m' $(1) > $(2)

# Prove a netlist: synth (the patched synthesis) or final (after the ECO)
r13-equivalence-%: TOP_EQUIVALENCE = $(R13_EQUIVALENCE)
r13-equivalence-%: $(R13_EQUIVALENCE)/in/reference.v $(R13_TOP_BUILD)/%.v
	$(call r13_without_scan_out,$(R13_TOP_BUILD)/$*.v,$(R13_EQUIVALENCE)/in/$*.v)
	$(call top_equivalence_job,$*)
	cd $$(realpath $(R13_EQUIVALENCE)) && $(EQUIVALENCE) --config $*.yaml

# Equivalence of the final netlist with the patched RTL in two steps: the patched synthesis against the RTL
# (r13-equivalence-synth) and the final netlist against the patched synthesis, with no stages of synthesis as
# hints, since both sides are netlists whose registers share their names but for those that the ECO kept.
# The one-step job on the final netlist (r13-equivalence-final) stays in the checks; it ran out of its budget
# on both tops. r13-steps-equivalence-fault runs the second step on a copy of the final netlist with one NAND
# gate made a NOR gate, and passes only if the checker finds them different (exit 1).
R13_STEPS = $(R13_EQUIVALENCE)/steps
R13_STEPS_FAULT = $(R13_EQUIVALENCE)/steps_fault

# r13_steps_job: folder, final netlist to compare
r13_steps_job = mkdir -p $(1)/in && \
	$(call r13_without_scan_out,$(R13_SYNTH),$(1)/in/reference.v) && \
	cp $(R13_EQUIVALENCE)/in/reference.v.boxes $(1)/in/ && \
	$(call r13_without_scan_out,$(2),$(1)/in/final.v)

r13-steps-equivalence: TOP_EQUIVALENCE = $(R13_STEPS)
r13-steps-equivalence-fault: TOP_EQUIVALENCE = $(R13_STEPS_FAULT)

r13-steps-equivalence: r13-equivalence-synth $(R13_TOP_BUILD)/final.v
	$(call r13_steps_job,$(R13_STEPS),$(R13_TOP_BUILD)/final.v)
	$(call top_equivalence_job,final)
	sed -i '/^hints:/d' $(R13_STEPS)/final.yaml
	cd $$(realpath $(R13_STEPS)) && $(EQUIVALENCE) --config final.yaml

r13-steps-equivalence-fault: $(R13_EQUIVALENCE)/in/reference.v $(R13_TOP_BUILD)/final.v
	mkdir -p $(R13_STEPS_FAULT)
	perl -pe 'if (!$$done && s/^(\s*)NAND2x1_ASAP7_75t_L /$$1NOR2x1_ASAP7_75t_L /) { $$done = 1 }' \
	    $(R13_TOP_BUILD)/final.v > $(R13_STEPS_FAULT)/final_fault.v
	! cmp -s $(R13_TOP_BUILD)/final.v $(R13_STEPS_FAULT)/final_fault.v
	$(call r13_steps_job,$(R13_STEPS_FAULT),$(R13_STEPS_FAULT)/final_fault.v)
	$(call top_equivalence_job,final)
	sed -i '/^hints:/d' $(R13_STEPS_FAULT)/final.yaml
	cd $$(realpath $(R13_STEPS_FAULT)) && { $(EQUIVALENCE) --config final.yaml; status=$$?; \
	    if [ $$status -eq 1 ]; then echo "equivalence: the NOR in place of a NAND was found, as it must"; \
	    else echo "equivalence: the planted fault gave exit $$status, not 1"; exit 1; fi; }
.PHONY: r13-steps-equivalence r13-steps-equivalence-fault

# Top testbench of release 1.3 on one copy of the sources
# r13_top_bench: source folder, plusargs, log; the bench prints its verdict and exits 0 on BENCH FAIL too
r13_top_bench = sed 's\#^\#$(1)/\#' $(1)/tb/bevel_mc.f > $(3).f && \
	timeout $(CHECKS_TIMEOUT) $(SIMULATOR) sim -f $(3).f --top bevel_mc_tb --seed 1 --threads $(CHECKS_THREADS) \
	$(2) > $(3) 2>&1; status=$$?; [ $$status -ne 124 ] || echo "tests: the run was cut off after $(CHECKS_TIMEOUT) s" >> $(3)
