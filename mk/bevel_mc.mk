# bevel_mc top settings

TOP_BUILD := build/bevel_mc
TOP_THREADS := 4
TOP_RTL := $(wildcard rtl/*.sv)

# Cells: the partition's flavours and bars, except that the reset synchronizers need DFFASRHQN
TOP_CELL_LEFS := $(PIPE_CELL_LEFS)
TOP_SLOW_LIBS := $(PIPE_SLOW_LIBS)
TOP_DONT_USE := $(filter-out DFFASRHQN*,$(PIPE_DONT_USE))

# Partition views
TOP_PIPE_LEF := $(PIPE_BUILD)/views/mc_pipe.lef
TOP_PIPE_LIB := $(PIPE_BUILD)/views/mc_pipe_SS.lib

# Stage databases
TOP_SYNTH := $(TOP_BUILD)/synth.v
TOP_FLOORPLAN := $(TOP_BUILD)/floorplan.odb
TOP_PINS := $(TOP_BUILD)/pins.odb
TOP_PDN := $(TOP_BUILD)/pdn.odb
TOP_SCAN := $(TOP_BUILD)/scan.odb
TOP_PLACED := $(TOP_BUILD)/place.odb
TOP_PLACED_DEF := $(TOP_BUILD)/place.def

$(TOP_BUILD):
	mkdir -p $@

# Early sign-off of the top: constraints on the synthesized netlist, then on the placed DEF
top-early-synth: $(TOP_SYNTH)
	signoff run signoff/bevel_mc.toml --early $(TOP_SYNTH)

top-early-place: $(TOP_PLACED_DEF)
	signoff run signoff/bevel_mc.toml --early $(TOP_PLACED_DEF)
.PHONY: top-early-synth top-early-place

# Floorplan and scan targets on both levels, and the check's own bad inputs
FLOORPLAN_CHECK_TOP = --lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	--lef $(TOP_PIPE_LEF) --floorplan-settings flow/bevel_mc/floorplan.tcl --place-settings flow/bevel_mc/place.tcl \
	--limits signoff/bevel_mc.limits.toml
FLOORPLAN_CHECK_PIPE = --lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	--lef $(ASAP7)/lef/fakeram_256x64.lef --floorplan-settings flow/mc_pipe/floorplan.tcl \
	--place-settings flow/mc_pipe/global_place.tcl --limits signoff/mc_pipe.limits.toml

check-floorplan: $(TOP_PLACED_DEF) $(PIPE_PLACED_DEF)
	python3 tests/check_floorplan.py pipe $(PIPE_PLACED_DEF) $(FLOORPLAN_CHECK_PIPE)
	python3 tests/check_floorplan.py top $(TOP_PLACED_DEF) $(FLOORPLAN_CHECK_TOP)
	tests/check_floorplan_cases.sh $(TOP_PLACED_DEF) $(FLOORPLAN_CHECK_TOP)
.PHONY: check-floorplan

# Picture of the placed top
$(TOP_BUILD)/place.png: $(TOP_PLACED_DEF) flow/bevel_mc/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ TECH_LEF=$(ASAP7_TECH_LEF) SC_LEF="$(TOP_CELL_LEFS)" \
	ADDITIONAL_LEFS="$(TOP_PIPE_LEF)" openroad -no_splash -exit flow/bevel_mc/image.tcl
