# Commands of the synthesis and layout tools for the top

# Synthesis
# The partition stays a black box timed by its slow view, so this netlist holds the top's own logic only.
# Enables of registers become clock gates, and the scan stage ties each gate's test enable to scan_en. A gate
# takes 4 to 8 registers, which the clock tree stage drives from the gate without a tree, and the estimate is
# told so. Effort 3 meets the estimate of the raw resets' paths to the AXI outputs, which effort 2 missed by
# 10 ps and which made synthesis drop gates behind late enables.

$(TOP_SYNTH): $(call content,$(TOP_RTL) $(TOP_SDC)) $(TOP_PIPE_LIB) | $(TOP_BUILD)
	$(SYNTHESIS) --run-record $(TOP_BUILD)/synth.run.json --top bevel_mc --blackbox mc_pipe \
	$(addprefix --lib ,$(TOP_SLOW_LIBS) $(TOP_PIPE_LIB)) --threads $(TOP_THREADS) \
	--sdc $(TOP_SDC) --sdc-dir /opt/signoff --same-polarity --registers keep \
	--clock-gating --clock-gate $(TOP_CLOCK_GATE) --clock-gate-bits 4:8 --effort 3 --hints $(TOP_BUILD)/stages \
	$(foreach pattern,$(TOP_DONT_USE),--dont-use '$(pattern)') --stat $(TOP_BUILD)/synth_cells.txt \
	-o $@ $(TOP_RTL) 2> $(TOP_BUILD)/synth.log || { tail -20 $(TOP_BUILD)/synth.log; exit 1; }
	grep FLOW-040 $(TOP_BUILD)/synth.log

top-synth: $(TOP_SYNTH)
.PHONY: top-synth

# Layout

TOP_LAYOUT_ENV = RESULTS_DIR=$(TOP_BUILD) PLATFORM_DIR=$(ASAP7) TECH_LEF=$(ASAP7_TECH_LEF) \
	SC_LEF="$(TOP_CELL_LEFS)" ADDITIONAL_LEFS="$(TOP_PIPE_LEF)" \
	LIB_FILES="$(TOP_SLOW_LIBS)" ADDITIONAL_LIBS="$(TOP_PIPE_LIB)" \
	FAST_LIB_FILES="$(TOP_FAST_LIBS)" FAST_PIPE_LIB="$(TOP_PIPE_FAST_LIB)" \
	SYNTH_NETLIST_FILES=$(TOP_SYNTH) SDC_FILE=$(TOP_SDC) BUDGET_SDC_FILE=$(TOP_BUDGET_SDC) \
	SHIFT_SDC_FILE=$(TOP_SHIFT_SDC)
top_layout = $(TOP_LAYOUT_ENV) $(LAYOUT) -exit -no_splash -threads $(TOP_THREADS) \
	-log $(TOP_BUILD)/$(1).log flow/bevel_mc/$(1).tcl

$(TOP_FLOORPLAN): $(call content,flow/bevel_mc/floorplan.tcl flow/bevel_mc/read.tcl $(TOP_SDC)) \
		$(TOP_SYNTH) $(TOP_PIPE_LEF) $(TOP_PIPE_LIB)
	$(call top_layout,floorplan)

$(TOP_PINS): $(call content,flow/bevel_mc/pins.tcl) $(TOP_FLOORPLAN)
	$(call top_layout,pins)

$(TOP_PDN): $(call content,flow/bevel_mc/pdn.tcl flow/bevel_mc/bumps.tcl) $(TOP_PINS)
	$(call top_layout,pdn)

$(TOP_SCAN): $(call content,flow/bevel_mc/scan.tcl) $(TOP_PDN)
	$(call top_layout,scan)

$(TOP_PLACED) $(TOP_PLACED_DEF) &: $(call content,flow/bevel_mc/place.tcl flow/bevel_mc/regions.tcl \
		flow/bevel_mc/chains.tcl flow/bevel_mc/budget_table.tcl $(TOP_SDC) $(TOP_BUDGET_SDC)) $(TOP_SCAN)
	$(call top_layout,place)

top-place: $(TOP_PLACED_DEF)
.PHONY: top-place

$(TOP_CTS): $(call content,flow/bevel_mc/cts.tcl $(TOP_TIMING_INPUTS)) $(TOP_PLACED) $(TOP_PIPE_FAST_LIB)
	$(call top_layout,cts)

top-cts: $(TOP_CTS)
.PHONY: top-cts

$(TOP_GRT): $(call content,flow/bevel_mc/grt.tcl $(TOP_TIMING_INPUTS)) $(TOP_CTS)
	$(call top_layout,grt)

top-grt: $(TOP_GRT)
.PHONY: top-grt

$(TOP_ROUTED): $(call content,flow/bevel_mc/route.tcl $(TOP_TIMING_INPUTS)) $(TOP_GRT)
	$(call top_layout,route)

$(TOP_FINAL) $(TOP_FINAL_DEF) &: $(call content,flow/bevel_mc/final.tcl $(TOP_TIMING_INPUTS)) $(TOP_ROUTED)
	$(call top_layout,final)

top-route: $(TOP_ROUTED)
top-final: $(TOP_FINAL_DEF)
.PHONY: top-route top-final

# Hold ECO on the routed top
# The ECO rewrites the final files in place, so it runs only when asked, and it never remakes the stages
# before it. The first call saves the pre-ECO files with sign-off's parasitics of them (SS, TT and FF.spef),
# and every call starts from that copy, so that a second call repeats the first rather than stacking on it. The GDS is then merged from the new DEF, with
# the DEF held as new and the stages behind it left alone.
top-eco:
	test -f $(TOP_PRE_ECO)/final.odb || { mkdir -p $(TOP_PRE_ECO) && \
	    cp $(addprefix $(TOP_BUILD)/,$(TOP_ECO_FILES)) $(TOP_ECO_PARASITICS)/*.spef $(TOP_PRE_ECO)/; }
	ECO_SOURCE_DB=$(TOP_PRE_ECO)/final.odb ECO_PARASITICS=$(TOP_PRE_ECO) ECO_REPAIR_OPTIONS=-skip_cell_moves $(call top_layout,eco)
	$(MAKE) -o $(TOP_FINAL_DEF) -W $(TOP_FINAL_DEF) -o $(TOP_PIPE_GDS) $(TOP_GDS)
.PHONY: top-eco
