# mc_pipe partition settings

PIPE_TOP := mc_pipe
PIPE_BUILD := build/mc_pipe
PIPE_THREADS := 6
PIPE_RTL ?= $(addprefix rtl/,$(addsuffix .sv,mc_pipe mc_window mc_cache mc_tags mc_read_sequencer \
	mc_sram mc_align mc_fill mc_fill_buffer mc_length_cache mc_decomp mc_cmd_fifo mc_interp \
	mc_interp_queue mc_interp_filter mc_interp_csa))

# Kit
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
ASAP7_TECH_LEF := $(ASAP7)/lef/asap7_tech_1x_201209.lef

# Threshold flavours, the main one first
PIPE_VT := L SL
PIPE_VT_NAME_L := LVT
PIPE_VT_NAME_SL := SLVT

# Standard cells at each corner
pipe_libs = $(foreach vt,$(PIPE_VT),$(ASAP7_LIB)/asap7sc7p5t_AO_$(PIPE_VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(PIPE_VT_NAME_$(vt))_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(PIPE_VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(PIPE_VT_NAME_$(vt))_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(PIPE_VT_NAME_$(vt))_$(1)_nldm_220123.lib)
PIPE_SLOW_LIBS := $(call pipe_libs,SS)
PIPE_FAST_LIBS := $(call pipe_libs,FF)
PIPE_TYPICAL_LIBS := $(call pipe_libs,TT)
PIPE_CELL_LEFS := $(foreach vt,$(PIPE_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Kit macros, less the withdrawn 256x128 shape
KIT_MACROS := $(sort $(basename $(notdir $(wildcard $(ASAP7)/lef/fakeram*.lef))))
WITHDRAWN_MACROS := fakeram_256x128
MACROS := $(filter-out $(WITHDRAWN_MACROS),$(KIT_MACROS))
MACRO_LEFS := $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB)/$(macro).lib)

# Cells the pipe must not use
# The platform's own bars (narrow cells, scan flops and clock gates until they are wanted), the
# flop without a scan twin, latches, low-active and asynchronous flops.
PIPE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# The layout may size the scan flops that it puts in
PIPE_LAYOUT_DONT_USE := $(filter-out SDF*,$(PIPE_DONT_USE))

# Stage databases
PIPE_SYNTH := $(PIPE_BUILD)/synth.v
PIPE_FLOORPLAN := $(PIPE_BUILD)/1_floorplan.odb
PIPE_PINS := $(PIPE_BUILD)/2_pins.odb
PIPE_TAPS := $(PIPE_BUILD)/3_taps.odb
PIPE_PDN := $(PIPE_BUILD)/4_pdn.odb
PIPE_SCAN := $(PIPE_BUILD)/5_scan.odb
PIPE_GLOBAL := $(PIPE_BUILD)/6_global.odb
PIPE_PLACED := $(PIPE_BUILD)/7_place.odb
PIPE_PLACED_DEF := $(PIPE_BUILD)/7_place.def

$(PIPE_BUILD):
	mkdir -p $@

# Early sign-off of the constraints and taps on a placed DEF
PIPE_EARLY_DEF ?= $(PIPE_PLACED_DEF)

pipe-early: $(PIPE_EARLY_DEF)
	signoff run signoff/mc_pipe.toml -j $(PIPE_THREADS) --early $(PIPE_EARLY_DEF) --out $(PIPE_BUILD)/so_early
.PHONY: pipe-early
