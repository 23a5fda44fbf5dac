# Commands of the synthesis, layout, simulation and equivalence tools

SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Synthesis
# An SDC file may read only below its own folder and DESIGN_HOME, so DESIGN_HOME is the project's root, where the
# grades' constraints read the period of their grade (constraints/clock_1200.sdc).

PIPE_EFFORT ?= medium

$(PIPE_SYNTH): $(call content,tools/synth.tcl $(PIPE_RTL) $(PIPE_CONSTRAINTS)) | $(PIPE_BUILD)
	TOP=$(PIPE_TOP) OUT_DIR=$(PIPE_BUILD) THREADS=$(PIPE_THREADS) EFFORT=$(PIPE_EFFORT) \
	SLOW_LIBS="$(PIPE_SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" CLOCK_GATE=$(PIPE_CLOCK_GATE) \
	TECH_LEF=$(ASAP7_TECH_LEF) CELL_LEFS="$(PIPE_CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	DONT_USE="$(PIPE_DONT_USE)" RTL_FILES="$(PIPE_RTL)" SDC=$(PIPE_FUNC_SDC) DESIGN_HOME=$(CURDIR) \
	$(SYNTHESIS) --run-record $(PIPE_BUILD)/synth.run.json tools/synth.tcl 2> $(PIPE_BUILD)/synth.log \
	    || { tail -20 $(PIPE_BUILD)/synth.log; exit 1; }
	grep FLOW-040 $(PIPE_BUILD)/synth.log

pipe-synth: $(PIPE_SYNTH)
.PHONY: pipe-synth

# Layout

PIPE_LAYOUT_ENV = BUILD_DIR=$(PIPE_BUILD) PLATFORM_DIR=$(ASAP7) TECH_LEF=$(ASAP7_TECH_LEF) \
	CELL_LEFS="$(PIPE_CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	CELL_LIBS="$(PIPE_SLOW_LIBS)" FAST_CELL_LIBS="$(PIPE_FAST_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	SDC_FILE=$(PIPE_FUNC_SDC) SHIFT_SDC_FILE=constraints/mc_pipe/shift.sdc \
	DONT_USE="$(PIPE_LAYOUT_DONT_USE)" $(PIPE_GRADE_ENV)
pipe_layout = $(PIPE_LAYOUT_ENV) $(LAYOUT) -exit -no_splash -threads $(PIPE_THREADS) \
	-log $(PIPE_BUILD)/$(1).log $(call pipe_script,$(1))

$(PIPE_FLOORPLAN): $(call content,$(PIPE_STAGE_INPUTS) $(call pipe_script,floorplan)) $(PIPE_SYNTH) \
	    $(PIPE_PINS_INPUTS)
	$(call pipe_layout,floorplan)

$(PIPE_PINS): $(call content,$(PIPE_STAGE_INPUTS) $(call pipe_script,pins) flow/handoff/pin_order.tcl) $(PIPE_FLOORPLAN) \
	    $(PIPE_PINS_INPUTS)
	$(call pipe_layout,pins)

$(PIPE_TAPS): $(call content,$(PIPE_STAGE_INPUTS) $(call pipe_script,taps)) $(PIPE_PINS)
	$(call pipe_layout,taps)

$(PIPE_PDN): $(call content,$(PIPE_STAGE_INPUTS) $(call pipe_script,pdn)) $(PIPE_TAPS)
	$(call pipe_layout,pdn)

$(PIPE_SCAN): $(call content,$(PIPE_STAGE_INPUTS) $(call pipe_script,scan)) $(PIPE_PDN)
	$(call pipe_layout,scan)

$(PIPE_GLOBAL): $(call content,$(PIPE_STAGE_INPUTS) $(call pipe_script,global_place) flow/mc_pipe/chains.tcl) $(PIPE_SCAN)
	$(call pipe_layout,global_place)

$(PIPE_PLACED): $(call content,$(PIPE_STAGE_INPUTS) $(call pipe_script,place) flow/mc_pipe/port_registers.tcl) \
	    $(PIPE_GLOBAL)
	$(call pipe_layout,place)

$(PIPE_CTS): $(call content,$(PIPE_STAGE_INPUTS) flow/mc_pipe/scenes.tcl $(call pipe_script,cts) \
	    flow/mc_pipe/restitch.tcl) $(PIPE_PLACED)
	$(call pipe_layout,cts)

$(PIPE_GRT): $(call content,$(PIPE_STAGE_INPUTS) flow/mc_pipe/scenes.tcl $(call pipe_script,grt)) $(PIPE_CTS)
	$(call pipe_layout,grt)

$(PIPE_ROUTED): $(call content,$(PIPE_STAGE_INPUTS) flow/mc_pipe/scenes.tcl $(call pipe_script,route) \
	    flow/mc_pipe/port_registers.tcl) $(PIPE_GRT)
	$(call pipe_layout,route)

$(PIPE_BUILD)/mc_pipe.pin_order: $(PIPE_PINS)
$(PIPE_BUILD)/6_global.v $(PIPE_BUILD)/6_global.def: $(PIPE_GLOBAL)
$(PIPE_BUILD)/7_place.v $(PIPE_PLACED_DEF): $(PIPE_PLACED)
$(PIPE_BUILD)/8_cts.def: $(PIPE_CTS)
$(PIPE_BUILD)/10_route.v $(PIPE_ROUTED_DEF): $(PIPE_ROUTED)

pipe-global: $(PIPE_GLOBAL)
pipe-place: $(PIPE_PLACED)
pipe-cts: $(PIPE_CTS)
pipe-grt: $(PIPE_GRT)
pipe-route: $(PIPE_ROUTED)
.PHONY: pipe-global pipe-place pipe-cts pipe-grt pipe-route

# Views for the top, one session a corner
# mk/mc_pipe.mk picks the database and its wires.

$(PIPE_BUILD)/views/mc_pipe_%.lib: $(call content,$(PIPE_STAGE_INPUTS) $(call pipe_script,abstract)) $(PIPE_VIEW_DB)
	$(PIPE_LAYOUT_ENV) CELL_LIBS="$(call pipe_libs,$*)" CORNER=$* VIEW_DB=$(PIPE_VIEW_DB) \
	CLOCK_TREE_BUILT=$(PIPE_VIEW_CLOCK_TREE) PARASITICS=$(PIPE_VIEW_PARASITICS) \
	$(LAYOUT) -exit -no_splash -threads $(PIPE_THREADS) -log $(PIPE_BUILD)/abstract_$*.log $(call pipe_script,abstract)

$(PIPE_BUILD)/views/mc_pipe.lef: $(PIPE_BUILD)/views/mc_pipe_SS.lib

pipe-views: $(PIPE_VIEWS) $(PIPE_BUILD)/views/mc_pipe.lef
.PHONY: pipe-views

# Flow checks on bad inputs
# Each case must stop its stage with the message given; a stage that passes fails the target.

PIPE_FAULTS := $(PIPE_BUILD)/faults
PIPE_CASES := tests/cases/mc_pipe_flow

# expect_failure: case name, command, message that the log must hold
define pipe_expect_failure
	@echo "Fault $(1): running"
	@if $(2) > $(PIPE_FAULTS)/$(1)/run.log 2>&1; then \
	    echo "Fault $(1): the stage passed, so the check is broken"; exit 1; fi
	@if ! grep -q "$(3)" $(PIPE_FAULTS)/$(1)/run.log; then \
	    echo "Fault $(1): the stage failed without '$(3)'"; tail -5 $(PIPE_FAULTS)/$(1)/run.log; exit 1; fi
	@echo "Fault $(1): stopped as expected: `grep -m1 "$(3)" $(PIPE_FAULTS)/$(1)/run.log`"
endef

pipe-flow-faults: $(PIPE_SCAN) $(PIPE_PLACED)
	@rm -rf $(PIPE_FAULTS)
	@for name in withdrawn_synthesis withdrawn_layout unmatched untimed overlap_macro open_supply abstract_macro \
	    far_register; do \
	    mkdir -p $(PIPE_FAULTS)/$$name; done
	$(call pipe_expect_failure,withdrawn_synthesis,\
	    TOP=mc_pipe OUT_DIR=$(PIPE_FAULTS)/withdrawn_synthesis THREADS=$(PIPE_THREADS) EFFORT=low \
	    SLOW_LIBS="$(PIPE_SLOW_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" TECH_LEF=$(ASAP7_TECH_LEF) \
	    CELL_LEFS="$(PIPE_CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" DONT_USE="$(PIPE_DONT_USE)" \
	    CLOCK_GATE=$(PIPE_CLOCK_GATE) \
	    RTL_FILES=$(PIPE_CASES)/withdrawn_macro.sv SDC=constraints/mc_pipe/func.sdc \
	    $(SYNTHESIS) tools/synth.tcl,fakeram_256x128)
	@cp $(PIPE_CASES)/withdrawn_macro.v $(PIPE_FAULTS)/withdrawn_layout/synth.v
	$(call pipe_expect_failure,withdrawn_layout,\
	    $(PIPE_LAYOUT_ENV) BUILD_DIR=$(PIPE_FAULTS)/withdrawn_layout \
	    $(LAYOUT) -exit -no_splash flow/mc_pipe/floorplan.tcl,master fakeram_256x128 not found)
	@cp $(PIPE_SYNTH) $(PIPE_FAULTS)/unmatched/synth.v
	$(call pipe_expect_failure,unmatched,\
	    $(PIPE_LAYOUT_ENV) BUILD_DIR=$(PIPE_FAULTS)/unmatched SDC_FILE=$(PIPE_CASES)/unmatched.sdc \
	    $(LAYOUT) -exit -no_splash flow/mc_pipe/floorplan.tcl,constraints name objects that do not exist)
	@cp $(PIPE_SCAN) $(PIPE_FAULTS)/untimed/5_scan.odb
	$(call pipe_expect_failure,untimed,\
	    $(PIPE_LAYOUT_ENV) BUILD_DIR=$(PIPE_FAULTS)/untimed SDC_FILE=$(PIPE_CASES)/untimed.sdc \
	    $(LAYOUT) -exit -no_splash -threads $(PIPE_THREADS) flow/mc_pipe/global_place.tcl,leave parts of the design untimed)
	@cp $(PIPE_SCAN) $(PIPE_FAULTS)/overlap_macro/5_scan.odb
	@$(PIPE_LAYOUT_ENV) BUILD_DIR=$(PIPE_FAULTS)/overlap_macro $(LAYOUT) -exit -no_splash \
	    $(PIPE_CASES)/overlap_macro.tcl > $(PIPE_FAULTS)/overlap_macro/break.log 2>&1
	$(call pipe_expect_failure,overlap_macro,\
	    $(PIPE_LAYOUT_ENV) BUILD_DIR=$(PIPE_FAULTS)/overlap_macro \
	    $(LAYOUT) -exit -no_splash -threads $(PIPE_THREADS) flow/mc_pipe/global_place.tcl,overlaps)
	@cp $(PIPE_SCAN) $(PIPE_FAULTS)/open_supply/5_scan.odb
	@$(PIPE_LAYOUT_ENV) BUILD_DIR=$(PIPE_FAULTS)/open_supply $(LAYOUT) -exit -no_splash \
	    $(PIPE_CASES)/open_supply.tcl > $(PIPE_FAULTS)/open_supply/break.log 2>&1
	$(call pipe_expect_failure,open_supply,\
	    $(PIPE_LAYOUT_ENV) BUILD_DIR=$(PIPE_FAULTS)/open_supply \
	    $(LAYOUT) -exit -no_splash -threads $(PIPE_THREADS) flow/mc_pipe/global_place.tcl,is not connected)
	$(call pipe_expect_failure,abstract_macro,\
	    $(PIPE_KLAYOUT_ENV) CELL_GDS="$(foreach vt,$(PIPE_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	    $(PYTHON_EXE) flow/mc_pipe/merge_gds.py $(PIPE_CASES)/abstract_macro.def \
	    $(PIPE_FAULTS)/abstract_macro/abstract_macro.gds,cells without a layout)
	@cp $(PIPE_PLACED) $(PIPE_FAULTS)/far_register/7_place.odb
	$(call pipe_expect_failure,far_register,\
	    $(PIPE_LAYOUT_ENV) BUILD_DIR=$(PIPE_FAULTS)/far_register \
	    $(LAYOUT) -exit -no_splash $(PIPE_CASES)/far_register.tcl,registers lie more than)
	@echo "All flow checks stopped their stage on the bad inputs"
.PHONY: pipe-flow-faults

# Equivalence of the pipe's netlists with the RTL
# The checker refuses inputs behind a symbolic link or in its own folder, so it runs in the real
# build folder with its inputs one folder below. The scan outputs leave both sides, and scan_en is
# held at 0, which also keeps every clock gate on its functional enable. Case statements of the RTL
# leave some arms open (x in the reference), so such an x may take any value. The hints of
# synthesis carry its clock gates, which the job takes as enables.

# The checker refuses a path through a symbolic link, and build/ may be one, so it runs in the job folder's
# real path, which the recipe finds once the folder exists.
PIPE_EQUIVALENCE = $(PIPE_BUILD)/equivalence
comma := ,
space := $(subst ,, )

pipe_equivalence_job = \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/$(1).v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(PIPE_TOP)'" \
	  "verilog_design2_top: '$(PIPE_TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(PIPE_SLOW_LIBS) $(ASAP7_LIB)/fakeram_256x64.lib,'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 4" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "clock_gates: as_enables" \
	  "hints: ['in/hints']" \
	  "budget_wall_s: 1800" \
	  "threads: $(PIPE_THREADS)" \
	  "report_json: $(1).json" \
	  "log_file: $(1).log" > $(PIPE_EQUIVALENCE)/$(1).yaml

$(PIPE_EQUIVALENCE)/in/reference.v: $(PIPE_SYNTH)
	mkdir -p $(PIPE_EQUIVALENCE)/in
	rm -rf $(PIPE_EQUIVALENCE)/in/stages $(PIPE_EQUIVALENCE)/in/hints
	cp -r $(PIPE_BUILD)/hints $(PIPE_EQUIVALENCE)/in/hints
	$(SYNTHESIS) ref --top $(PIPE_TOP) $(foreach lib,$(PIPE_SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) \
	    --remove-port scan_out --findings $(PIPE_EQUIVALENCE)/in/reference.findings \
	    -o $@ $(PIPE_RTL)

# Prove a netlist: synth (synthesis), 6_global (scan stitched, placed) or 10_route (routed)
pipe-equivalence-%: $(PIPE_EQUIVALENCE)/in/reference.v $(PIPE_BUILD)/%.v
	perl -0777 -pe 's/^(module\s+\S+\s*\([^;]*?)(?:\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*\)))/$$1/ms; \
	    s/^(\s*)output(\s+\[3:0\]\s+scan_out\s*;)/$$1wire$$2/m' $(PIPE_BUILD)/$*.v > $(PIPE_EQUIVALENCE)/in/$*.v
	$(call pipe_equivalence_job,$*)
	cd $$(realpath $(PIPE_EQUIVALENCE)) && $(EQUIVALENCE) --config $*.yaml

# Simulation
# sim_run: file list, top module, seed, log
sim_run = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
