# mc_pipe partition settings

PIPE_TOP := mc_pipe
PIPE_BUILD := build/mc_pipe
PIPE_THREADS := 6
PIPE_RTL ?= $(addprefix rtl/,$(addsuffix .sv,mc_pipe mc_window mc_cache mc_tags mc_read_sequencer \
	mc_sram mc_align mc_fill mc_fill_buffer mc_length_cache mc_decomp mc_cmd_fifo mc_interp \
	mc_interp_queue mc_interp_filter mc_interp_csa))

# Constraints by mode
# PIPE_FUNC_SDC can name a trial copy of the functional constraints, with its budgets changed.
PIPE_FUNC_SDC ?= constraints/mc_pipe/func.sdc
PIPE_CONSTRAINTS := $(PIPE_FUNC_SDC) $(addprefix constraints/mc_pipe/,shift.sdc ports.sdc)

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

# Clock gate for enabled registers
PIPE_CLOCK_GATE := ICGx1_ASAP7_75t_L

# Cells the pipe must not use
# The platform's own bars (narrow cells, scan flops, and every clock gate but the one chosen), the
# flop without a scan twin, latches, low-active and asynchronous flops.
PIPE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx1_ASAP7_75t_SL ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* \
	DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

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
PIPE_CTS := $(PIPE_BUILD)/8_cts.odb
PIPE_GRT := $(PIPE_BUILD)/9_grt.odb
PIPE_ROUTED := $(PIPE_BUILD)/10_route.odb
PIPE_ROUTED_DEF := $(PIPE_BUILD)/final.def

# Stage scripts
# A grade's build takes its own script for a stage from PIPE_STAGE_DIR where one stands there, and release 1.0's
# otherwise. PIPE_GRADE_ENV adds to the layout's environment, and PIPE_PINS_INPUTS to the inputs of the
# floorplan and pin stages.
PIPE_STAGE_DIR ?= flow/mc_pipe
pipe_script = $(firstword $(wildcard $(PIPE_STAGE_DIR)/$(1).tcl) flow/mc_pipe/$(1).tcl)
PIPE_GRADE_ENV ?=
PIPE_PINS_INPUTS ?=
PIPE_SIGNOFF_CONFIG ?= signoff/mc_pipe.toml

# Files that every layout stage reads
PIPE_STAGE_INPUTS := flow/mc_pipe/libraries.tcl flow/mc_pipe/constraints.tcl $(PIPE_CONSTRAINTS)

# Views for the top, from the routed database with extracted wires
# PIPE_VIEW_DB=build/mc_pipe/7_place.odb PIPE_VIEW_CLOCK_TREE=0 PIPE_VIEW_PARASITICS=placement gives
# early views from the placement, with ideal clocks.
PIPE_VIEW_DB ?= $(PIPE_ROUTED)
PIPE_VIEW_CLOCK_TREE ?= 1
PIPE_VIEW_PARASITICS ?= extracted
PIPE_VIEWS := $(foreach corner,SS TT FF,$(PIPE_BUILD)/views/mc_pipe_$(corner).lib)

$(PIPE_BUILD):
	mkdir -p $@

# Early sign-off of the constraints and taps on a placed DEF
PIPE_EARLY_DEF ?= $(PIPE_PLACED_DEF)

pipe-early: $(PIPE_EARLY_DEF)
	signoff run $(PIPE_SIGNOFF_CONFIG) -j $(PIPE_THREADS) --early $(PIPE_EARLY_DEF) --out $(PIPE_BUILD)/so_early
.PHONY: pipe-early

# Layout picture and GDS, drawn by KLayout from the DEF
PIPE_IMAGE_DEF ?= $(PIPE_ROUTED_DEF)
PIPE_KLAYOUT_ENV = LAYOUT_TECH=$(ASAP7)/KLayout/asap7.lyt LAYOUT_PROPERTIES=$(ASAP7)/KLayout/asap7.lyp \
	LEF_FILES="$(ASAP7_TECH_LEF) $(PIPE_CELL_LEFS) $(ASAP7)/lef/fakeram_256x64.lef"

$(PIPE_BUILD)/mc_pipe.png: $(call content,flow/mc_pipe/image.py) $(PIPE_IMAGE_DEF)
	$(PIPE_KLAYOUT_ENV) $(PYTHON_EXE) flow/mc_pipe/image.py $(PIPE_IMAGE_DEF) $@

pipe-image: $(PIPE_BUILD)/mc_pipe.png
.PHONY: pipe-image

# The macro has a LEF but no GDS in the kit, so its abstract stands in the stream.
$(PIPE_BUILD)/final.gds: $(call content,flow/mc_pipe/merge_gds.py) $(PIPE_ROUTED_DEF)
	$(PIPE_KLAYOUT_ENV) CELL_GDS="$(foreach vt,$(PIPE_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	ABSTRACT_ONLY=fakeram_ $(PYTHON_EXE) flow/mc_pipe/merge_gds.py $(PIPE_ROUTED_DEF) $@

pipe-gds: $(PIPE_BUILD)/final.gds
.PHONY: pipe-gds

# Proof behind the reset's cut to the handshake outputs
# Every register starts in any state, so two steps cover them all. The macros' read ports are free,
# and the RTL's own assertions are left out, since they hold only from reset. The reader flattens the
# design, so the property's assertion is told from the rest by its source file.
PIPE_PROOF := $(PIPE_BUILD)/reset_proof
PIPE_PROOF_MACRO := tests/cases/mc_pipe_flow/free_macro.sv
PIPE_PROOF_PROPERTY := tests/cases/mc_pipe_flow/reset_release.sv

# pipe_reset_proof: folder, RTL files
pipe_reset_proof = mkdir -p $(1) && \
	printf '%s\n' '[options]' 'mode bmc' 'depth 2' '' '[engines]' 'smtbmc yices' '' '[script]' \
	    'read_slang --top mc_pipe $(notdir $(PIPE_PROOF_MACRO) $(2) $(PIPE_PROOF_PROPERTY))' \
	    'prep -top mc_pipe' 'setundef -undriven -anyseq' \
	    'select -assert-min 1 a:src=*reset_release.sv* t:$$check %i' \
	    'chformal -remove * a:src=*reset_release.sv* %d' '' \
	    '[files]' $(abspath $(PIPE_PROOF_MACRO) $(2) $(PIPE_PROOF_PROPERTY)) > $(1)/reset_release.sby && \
	(cd $(1) && sby -f reset_release.sby > sby.log 2>&1)

pipe-reset-proof: $(call content,$(PIPE_RTL) $(PIPE_PROOF_MACRO) $(PIPE_PROOF_PROPERTY))
	@echo "Reset proof: running"
	@$(call pipe_reset_proof,$(PIPE_PROOF),$(PIPE_RTL)) || { tail -5 $(PIPE_PROOF)/sby.log; exit 1; }
	@echo "Reset proof: `grep -o 'DONE.*' $(PIPE_PROOF)/sby.log`"

# Check that the proof fails on a command queue whose ready flop leaves reset high
PIPE_PROOF_FAULT := $(PIPE_PROOF)/fault
pipe-reset-proof-fault:
	@mkdir -p $(PIPE_PROOF_FAULT)/rtl
	@sed "s/ready_q <= 1'b0;/ready_q <= 1'b1;/" rtl/mc_cmd_fifo.sv > $(PIPE_PROOF_FAULT)/rtl/mc_cmd_fifo.sv
	@grep -q "ready_q <= 1'b1;" $(PIPE_PROOF_FAULT)/rtl/mc_cmd_fifo.sv || { echo "Reset proof fault: no edit made"; exit 1; }
	@echo "Reset proof fault: running"
	@if $(call pipe_reset_proof,$(PIPE_PROOF_FAULT),$(patsubst rtl/mc_cmd_fifo.sv,$(PIPE_PROOF_FAULT)/rtl/mc_cmd_fifo.sv,$(PIPE_RTL))); then \
	    echo "Reset proof fault: the proof passed, so it is broken"; exit 1; fi
	@grep -q "DONE (FAIL" $(PIPE_PROOF_FAULT)/sby.log || { echo "Reset proof fault: failed without a counterexample"; \
	    tail -5 $(PIPE_PROOF_FAULT)/sby.log; exit 1; }
	@echo "Reset proof fault: failed as expected: `grep -m1 'failed assertion' $(PIPE_PROOF_FAULT)/sby.log`"

.PHONY: pipe-reset-proof pipe-reset-proof-fault
