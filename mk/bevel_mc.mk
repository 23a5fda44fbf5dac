# bevel_mc top settings

# Variables here are recursive, because this file is read before the partition's settings.
TOP_BUILD = build/bevel_mc
TOP_THREADS = 8

# Top sources: every RTL file but the partition's inner units, whose ports the top never sees
TOP_RTL = $(filter-out $(filter-out rtl/mc_pipe.sv,$(PIPE_RTL)),$(wildcard rtl/*.sv))
TOP_SDC = constraints/bevel_mc/func.sdc
TOP_SHIFT_SDC = constraints/bevel_mc/shift.sdc
TOP_BUDGET_SDC = constraints/bevel_mc/budgets.sdc

# Cells: the partition's flavours and bars, except that the reset synchronizers need DFFASRHQN
TOP_CELL_LEFS = $(PIPE_CELL_LEFS)
TOP_SLOW_LIBS = $(PIPE_SLOW_LIBS)
TOP_FAST_LIBS = $(PIPE_FAST_LIBS)
TOP_CLOCK_GATE = ICGx1_ASAP7_75t_L
TOP_DONT_USE = $(filter-out DFFASRHQN* ICG%,$(PIPE_DONT_USE)) \
	ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*

# Partition views
TOP_PIPE_VIEWS = $(PIPE_BUILD)/views
TOP_PIPE_LEF = $(TOP_PIPE_VIEWS)/mc_pipe.lef
TOP_PIPE_LIB = $(TOP_PIPE_VIEWS)/mc_pipe_SS.lib
TOP_PIPE_FAST_LIB = $(TOP_PIPE_VIEWS)/mc_pipe_FF.lib

# Stage scripts, as for the partition (mk/mc_pipe.mk)
TOP_STAGE_DIR ?= flow/bevel_mc
top_script = $(firstword $(wildcard $(TOP_STAGE_DIR)/$(1).tcl) flow/bevel_mc/$(1).tcl)
TOP_GRADE_ENV ?=
TOP_SIGNOFF_CONFIG ?= signoff/bevel_mc.toml
TOP_PINS_INPUTS ?=

# Stage databases
TOP_SYNTH = $(TOP_BUILD)/synth.v
TOP_FLOORPLAN = $(TOP_BUILD)/floorplan.odb
TOP_PINS = $(TOP_BUILD)/pins.odb
TOP_PDN = $(TOP_BUILD)/pdn.odb
TOP_SCAN = $(TOP_BUILD)/scan.odb
TOP_PLACED = $(TOP_BUILD)/place.odb
TOP_PLACED_DEF = $(TOP_BUILD)/place.def
TOP_CTS = $(TOP_BUILD)/cts.odb
TOP_GRT = $(TOP_BUILD)/grt.odb
TOP_ROUTED = $(TOP_BUILD)/route.odb
TOP_FINAL = $(TOP_BUILD)/final.odb
TOP_FINAL_DEF = $(TOP_BUILD)/final.def
TOP_GDS = $(TOP_BUILD)/final.gds

# Hold ECO on the routed top, from a copy of the final stage's files and sign-off's parasitics of them
TOP_PRE_ECO = $(TOP_BUILD)/pre_eco
TOP_ECO_FILES = final.odb final.def final.v final.spef final.gds
TOP_ECO_DONE = $(TOP_BUILD)/eco.done

# Stage whose clock arrivals make top-clock-arrivals reports
TOP_ARRIVAL_DB = grt.odb

# Files that every timed stage after the tree reads
TOP_TIMING_INPUTS = flow/bevel_mc/scenes.tcl flow/bevel_mc/budget_table.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_BUDGET_SDC)

$(TOP_BUILD):
	mkdir -p $@

# Early sign-off of the top: constraints on the synthesized netlist, then on the placed DEF
top-early-synth: $(TOP_SYNTH)
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(TOP_THREADS) --early $(TOP_SYNTH) --out $(TOP_BUILD)/so_early_synth

top-early-place: $(TOP_PLACED_DEF)
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(TOP_THREADS) --early $(TOP_PLACED_DEF) --out $(TOP_BUILD)/so_early
.PHONY: top-early-synth top-early-place

# Bump sites for the sign-off power sources, from the placed die
top-bumps: $(TOP_PLACED_DEF)
	tclsh flow/bevel_mc/bumps.tcl $$(awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(TOP_PLACED_DEF)) \
	    > $(TOP_BUILD)/bumps.toml
	@echo "bumps: $(TOP_BUILD)/bumps.toml holds the sources for [power] in signoff/bevel_mc.toml"
.PHONY: top-bumps

# Floorplan and scan targets on both levels, and the check's own bad inputs
# The partition's DEF comes through its phony target, whose name does not depend on the order of the includes.
# The settings are the stage scripts and the limits that the level's build reads, so that a grade's check
# reads the grade's.
FLOORPLAN_CHECK_CELLS = --lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
FLOORPLAN_CHECK_TOP = $(FLOORPLAN_CHECK_CELLS) --lef $(TOP_PIPE_LEF) \
	--floorplan-settings $(call top_script,floorplan) --place-settings $(call top_script,place) \
	--limits $(TOP_SIGNOFF_CONFIG:.toml=.limits.toml)
FLOORPLAN_CHECK_PIPE = $(FLOORPLAN_CHECK_CELLS) --lef $(ASAP7)/lef/fakeram_256x64.lef \
	--floorplan-settings $(call pipe_script,floorplan) --place-settings $(call pipe_script,global_place) \
	--limits $(PIPE_SIGNOFF_CONFIG:.toml=.limits.toml)
FLOORPLAN_TOP_CASES = $(addprefix tests/cases/,turned_partition missing_supply slice_outside_band)

check-floorplan: $(TOP_PLACED_DEF) pipe-place
	python3 tests/check_floorplan.py pipe $(PIPE_PLACED_DEF) $(FLOORPLAN_CHECK_PIPE)
	python3 tests/check_floorplan.py top $(TOP_PLACED_DEF) $(FLOORPLAN_CHECK_TOP)
	tests/check_floorplan_cases.sh top $(TOP_PLACED_DEF) $(TOP_BUILD)/cases "$(FLOORPLAN_TOP_CASES)" $(FLOORPLAN_CHECK_TOP)
.PHONY: check-floorplan

# Pictures of the placed and the routed top, with the supply grid hidden
$(TOP_BUILD)/place.png: $(TOP_PLACED_DEF) $(call content,flow/bevel_mc/image.py)
	$(PYTHON_EXE) flow/bevel_mc/image.py --def $(TOP_PLACED_DEF) --out $@ \
	    --lef $(ASAP7_TECH_LEF) $(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_PIPE_LEF))

$(TOP_BUILD)/final.png: $(TOP_FINAL_DEF) $(call content,flow/bevel_mc/image.py)
	$(PYTHON_EXE) flow/bevel_mc/image.py --def $(TOP_FINAL_DEF) --out $@ \
	    --lef $(ASAP7_TECH_LEF) $(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_PIPE_LEF))

top-image: $(TOP_BUILD)/place.png
top-final-image: $(TOP_BUILD)/final.png
.PHONY: top-image top-final-image

# GDS of the top with the partition's layout in each instance
# The partition's GDS stands in for its LEF abstract, with the SRAM abstracts that it holds. Its path is
# spelled out, because a prerequisite is expanded as this file is read, before the partition's settings.
TOP_PIPE_GDS = build/mc_pipe/final.gds

$(TOP_GDS): $(call content,flow/bevel_mc/merge_gds.py) $(TOP_FINAL_DEF) $(TOP_PIPE_GDS)
	$(PYTHON_EXE) flow/bevel_mc/merge_gds.py --def $(TOP_FINAL_DEF) --tech $(ASAP7)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ASAP7_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PIPE_LEF)) \
	    $(addprefix --gds ,$(foreach vt,$(PIPE_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PIPE_GDS)) \
	    --out $@

top-gds: $(TOP_GDS)
.PHONY: top-gds
