# Commands of the synthesis and layout tools for the top

# Synthesis
# The partition stays a black box timed by its slow view, so this netlist holds the top's own logic only.
# Enables of registers become clock gates, and the scan stage ties each gate's test enable to scan_en. A gate
# takes 4 to 8 registers, which the clock tree stage drives from the gate without a tree.

$(TOP_SYNTH): $(call content,tools/top_synth.tcl $(TOP_RTL) $(TOP_SDC)) $(TOP_PIPE_LIB) | $(TOP_BUILD)
	OUT_DIR=$(TOP_BUILD) THREADS=$(TOP_THREADS) SLOW_LIBS="$(TOP_SLOW_LIBS)" PIPE_LIB=$(TOP_PIPE_LIB) \
	CLOCK_GATE=$(TOP_CLOCK_GATE) DONT_USE="$(TOP_DONT_USE)" RTL_FILES="$(TOP_RTL)" SDC=$(TOP_SDC) DESIGN_HOME=$(CURDIR) \
	$(SYNTHESIS) --run-record $(TOP_BUILD)/synth.run.json tools/top_synth.tcl 2> $(TOP_BUILD)/synth.log \
	    || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	grep FLOW-040 $(TOP_BUILD)/synth.log

top-synth: $(TOP_SYNTH)
.PHONY: top-synth

# Layout

TOP_LAYOUT_ENV = RESULTS_DIR=$(TOP_BUILD) PLATFORM_DIR=$(ASAP7) TECH_LEF=$(ASAP7_TECH_LEF) \
	SC_LEF="$(TOP_CELL_LEFS)" ADDITIONAL_LEFS="$(TOP_PIPE_LEF)" \
	LIB_FILES="$(TOP_SLOW_LIBS)" ADDITIONAL_LIBS="$(TOP_PIPE_LIB)" \
	FAST_LIB_FILES="$(TOP_FAST_LIBS)" FAST_PIPE_LIB="$(TOP_PIPE_FAST_LIB)" \
	SYNTH_NETLIST_FILES=$(TOP_SYNTH) SDC_FILE=$(TOP_SDC) BUDGET_SDC_FILE=$(TOP_BUDGET_SDC) \
	SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) $(TOP_GRADE_ENV)
top_layout = $(TOP_LAYOUT_ENV) $(LAYOUT) -exit -no_splash -threads $(TOP_THREADS) \
	-log $(TOP_BUILD)/$(1).log $(call top_script,$(1))

$(TOP_FLOORPLAN): $(call content,$(call top_script,floorplan) flow/bevel_mc/read.tcl $(TOP_SDC)) \
		$(TOP_SYNTH) $(TOP_PIPE_LEF) $(TOP_PIPE_LIB)
	$(call top_layout,floorplan)

$(TOP_PINS): $(call content,$(call top_script,pins) flow/handoff/pin_order.tcl) $(TOP_FLOORPLAN) $(TOP_PINS_INPUTS)
	$(call top_layout,pins)

$(TOP_PDN): $(call content,$(call top_script,pdn) flow/bevel_mc/bumps.tcl) $(TOP_PINS)
	$(call top_layout,pdn)

$(TOP_SCAN): $(call content,$(call top_script,scan)) $(TOP_PDN)
	$(call top_layout,scan)

$(TOP_PLACED) $(TOP_PLACED_DEF) &: $(call content,$(call top_script,place) flow/bevel_mc/regions.tcl \
		flow/bevel_mc/chains.tcl flow/bevel_mc/budget_table.tcl $(TOP_SDC) $(TOP_BUDGET_SDC)) $(TOP_SCAN)
	$(call top_layout,place)

top-place: $(TOP_PLACED_DEF)
.PHONY: top-place

$(TOP_CTS): $(call content,$(call top_script,cts) $(TOP_TIMING_INPUTS)) $(TOP_PLACED) $(TOP_PIPE_FAST_LIB)
	$(call top_layout,cts)

top-cts: $(TOP_CTS)
.PHONY: top-cts

# Clock arrivals at the top's registers against the partitions' flops, on a stage's database
top-clock-arrivals:
	$(TOP_LAYOUT_ENV) ARRIVAL_DB=$(TOP_ARRIVAL_DB) $(LAYOUT) -exit -no_splash -threads $(TOP_THREADS) \
	    -log $(TOP_BUILD)/clock_arrivals.log flow/bevel_mc/clock_arrivals.tcl > /dev/null
	@grep '^arrivals' $(TOP_BUILD)/clock_arrivals.log
.PHONY: top-clock-arrivals

$(TOP_GRT): $(call content,$(call top_script,grt) $(TOP_TIMING_INPUTS)) $(TOP_CTS)
	$(call top_layout,grt)

top-grt: $(TOP_GRT)
.PHONY: top-grt

$(TOP_ROUTED): $(call content,$(call top_script,route) $(TOP_TIMING_INPUTS)) $(TOP_GRT)
	$(call top_layout,route)

$(TOP_FINAL) $(TOP_FINAL_DEF) &: $(call content,$(call top_script,final) $(TOP_TIMING_INPUTS)) $(TOP_ROUTED)
	$(call top_layout,final)
	rm -rf $(TOP_PRE_ECO) && mkdir -p $(TOP_PRE_ECO)
	cp $(addprefix $(TOP_BUILD)/,$(filter-out final.gds,$(TOP_ECO_FILES))) $(TOP_PRE_ECO)/

top-route: $(TOP_ROUTED)
top-final: $(TOP_FINAL_DEF)
.PHONY: top-route top-final

# Hold ECO on the routed top
# The final stage leaves a copy of its files in pre_eco, and the ECO always starts from that copy, so that a
# second call repeats the first rather than stacking on it. Sign-off's parasitics of the pre-ECO layout are
# taken once for each final stage, while the final files are still the pre-ECO ones. The ECO rewrites the
# final files in place, and the GDS is then merged from the new DEF, with the DEF held as new and the
# stages behind it left alone.
$(TOP_ECO_DONE): $(call content,$(call top_script,eco)) $(TOP_PRE_ECO)/final.odb
	test $(TOP_PRE_ECO)/SS.spef -nt $(TOP_PRE_ECO)/final.odb || { \
	    cmp -s $(TOP_PRE_ECO)/final.def $(TOP_FINAL_DEF) || { echo "eco: final.def is not the pre-ECO copy"; exit 1; }; \
	    signoff run $(TOP_SIGNOFF_CONFIG) -j $(TOP_THREADS) --only slack --out $(TOP_BUILD)/so_pre_eco; \
	    cp $(addprefix $(TOP_BUILD)/so_pre_eco/parasitics/,SS.spef TT.spef FF.spef) $(TOP_PRE_ECO)/; }
	ECO_SOURCE_DB=$(TOP_PRE_ECO)/final.odb ECO_PARASITICS=$(TOP_PRE_ECO) ECO_REPAIR_OPTIONS=-skip_cell_moves $(call top_layout,eco)
	$(MAKE) -o $(TOP_FINAL_DEF) -W $(TOP_FINAL_DEF) -o $(TOP_PIPE_GDS) $(TOP_GDS)
	touch $@

$(TOP_PRE_ECO)/final.odb: | $(TOP_FINAL)

top-eco: $(TOP_ECO_DONE)
.PHONY: top-eco

# Equivalence of the top's netlists with the RTL
# The partitions stay black boxes on both sides and are compared at their pins. Both clocks are listed, so
# the checker's control rule is off and crossings rest on sign-off's own check. The scan outputs leave both
# sides, and scan_en and test_mode are held at 0.

# The checker refuses a path through a symbolic link, and build/ may be one, so it runs in the job folder's
# real path, which the recipe finds once the folder exists.
TOP_EQUIVALENCE = $(TOP_BUILD)/equivalence

top_equivalence_job = \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/$(1).v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'bevel_mc'" \
	  "verilog_design2_top: 'bevel_mc'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(TOP_SLOW_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "reset: {rst_n: 0, hresetn: 0}" \
	  "reset_cycles: 4" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'hclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "clock_gates: as_enables" \
	  "hints: ['in/hints']" \
	  "budget_wall_s: 2400" \
	  "threads: $(TOP_THREADS)" \
	  "report_json: $(1).json" \
	  "log_file: $(1).log" > $(TOP_EQUIVALENCE)/$(1).yaml

# The stages of synthesis that guide the search name the partition without its ports, so each gets the
# black box's port list from the reference.
$(TOP_EQUIVALENCE)/in/reference.v: $(TOP_SYNTH)
	mkdir -p $(TOP_EQUIVALENCE)/in
	$(SYNTHESIS) ref --top bevel_mc --blackbox mc_pipe $(foreach lib,$(TOP_SLOW_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(TOP_EQUIVALENCE)/in/reference.findings \
	    -o $@ $(TOP_RTL)
	rm -rf $(TOP_EQUIVALENCE)/in/hints
	cp -r $(TOP_BUILD)/stages $(TOP_EQUIVALENCE)/in/hints
	for stage in $(TOP_EQUIVALENCE)/in/hints/*.v; do \
	    grep -q '^ *mc_pipe ' $$stage && cat $@.boxes >> $$stage || true; done

# Prove a netlist: synth (synthesis) or final (routed, after the ECO)
top-equivalence-%: $(TOP_EQUIVALENCE)/in/reference.v $(TOP_BUILD)/%.v
	perl -0777 -pe 's/^(module\s+bevel_mc\s*\([^;]*?)(?:\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\)))/$$1/ms; \
	    s/^(\s*)output(\s+\[36:0\]\s+scan_out\s*;)/$$1wire$$2/m' $(TOP_BUILD)/$*.v > $(TOP_EQUIVALENCE)/in/$*.v
	$(call top_equivalence_job,$*)
	cd $$(realpath $(TOP_EQUIVALENCE)) && $(EQUIVALENCE) --config $*.yaml
