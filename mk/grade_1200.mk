# Release 1.2: the 1200 MHz speed grade of both levels
#
# The grade is built by the rules of release 1.0, run again in a make of their own with the settings below: its
# own build folders, release 1.1's sources (release 1.0's RTL with the ECO's patch, from make eco-sources), the
# grade's constraints, and its own scripts for the stages that differ from release 1.0's (flow/mc_pipe_1200 and
# flow/bevel_mc_1200). The outlines, macro places and pin shapes come from release 1.0's databases through a
# reference file written from them (flow/grade/reference.tcl). Variables here are recursive, because this file
# is read before the levels' settings.

GRADE_PIPE_BUILD = build/mc_pipe_1200
GRADE_TOP_BUILD = build/bevel_mc_1200

# Release 1.0's databases after its pin stages, spelled out because the grade's own make names its own
GRADE_PIPE_REFERENCE_DB = build/mc_pipe/2_pins.odb
GRADE_TOP_REFERENCE_DB = build/bevel_mc/pins.odb
GRADE_PIPE_REFERENCE = $(GRADE_PIPE_BUILD)/reference.txt
GRADE_TOP_REFERENCE = $(GRADE_TOP_BUILD)/reference.txt

# Release 1.1's sources of both levels
GRADE_RTL = $(addprefix $(ECO_SRC)/,$(wildcard rtl/*.sv))
GRADE_PIPE_RTL = $(addprefix $(ECO_SRC)/,$(PIPE_RTL))
GRADE_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))

# Synthesis effort of the grade's partition, and the threads of each layout run
# Runs repeat exactly only at one thread count, so the grade's layouts keep eight.
GRADE_EFFORT = high
GRADE_THREADS = 8

GRADE_CLOCK_SDC = constraints/clock_1200.sdc
GRADE_PIPE_CONSTRAINTS = constraints/mc_pipe_1200/func.sdc $(GRADE_CLOCK_SDC) constraints/mc_pipe/shift.sdc \
	constraints/mc_pipe/ports.sdc
GRADE_TOP_SDC = constraints/bevel_mc_1200/func.sdc
GRADE_TOP_SHIFT_SDC = constraints/bevel_mc_1200/shift.sdc
GRADE_TOP_BUDGET_SDC = constraints/bevel_mc_1200/budgets.sdc

# Settings of the grade's own make
# The top's partition budgets of release 1.0 take the period from the clock, and the grade's file reads them and
# moves the reset's share.
GRADE_SETTINGS = \
	PIPE_BUILD=$(GRADE_PIPE_BUILD) PIPE_RTL="$(GRADE_PIPE_RTL)" \
	PIPE_FUNC_SDC=constraints/mc_pipe_1200/func.sdc PIPE_CONSTRAINTS="$(GRADE_PIPE_CONSTRAINTS)" \
	PIPE_STAGE_DIR=flow/mc_pipe_1200 PIPE_GRADE_ENV=REFERENCE=$(GRADE_PIPE_REFERENCE) \
	PIPE_PINS_INPUTS=$(GRADE_PIPE_REFERENCE) PIPE_SIGNOFF_CONFIG=signoff/mc_pipe_1200.toml \
	TOP_BUILD=$(GRADE_TOP_BUILD) TOP_RTL="$(GRADE_TOP_RTL)" \
	TOP_SDC=$(GRADE_TOP_SDC) TOP_SHIFT_SDC=$(GRADE_TOP_SHIFT_SDC) TOP_BUDGET_SDC=$(GRADE_TOP_BUDGET_SDC) \
	TOP_TIMING_INPUTS="flow/bevel_mc/scenes.tcl flow/bevel_mc/budget_table.tcl $(GRADE_CLOCK_SDC) $(GRADE_TOP_SDC) \
	    $(GRADE_TOP_SHIFT_SDC) constraints/bevel_mc/budgets.sdc $(GRADE_TOP_BUDGET_SDC)" \
	TOP_STAGE_DIR=flow/bevel_mc_1200 TOP_GRADE_ENV=REFERENCE=$(GRADE_TOP_REFERENCE) \
	TOP_PINS_INPUTS=$(GRADE_TOP_REFERENCE) TOP_SIGNOFF_CONFIG=signoff/bevel_mc_1200.toml \
	TOP_PIPE_GDS=$(GRADE_PIPE_BUILD)/final.gds PIPE_EFFORT=$(GRADE_EFFORT) \
	PIPE_THREADS=$(GRADE_THREADS) TOP_THREADS=$(GRADE_THREADS)

# The patched copies come from make eco-sources, whose rules name the top's.
$(filter-out $(ECO_RTL),$(GRADE_RTL)): $(ECO_SOURCES_DONE) ;

# Any target of release 1.0's rules, made for the grade: make grade-pipe-place, grade-top-final, ...
# The top's reference needs release 1.0's top through its pins, so only the top's targets wait for it.
grade-%: $(ECO_SOURCES_DONE) $(GRADE_PIPE_REFERENCE)
	$(MAKE) $(GRADE_SETTINGS) $*

grade-top-%: $(ECO_SOURCES_DONE) $(GRADE_PIPE_REFERENCE) $(GRADE_TOP_REFERENCE)
	$(MAKE) $(GRADE_SETTINGS) top-$*

grade-top-synth: $(ECO_SOURCES_DONE) $(GRADE_PIPE_REFERENCE)
	$(MAKE) $(GRADE_SETTINGS) top-synth

# Hand-off of the grade
# Release 1.0's hand-off runs in the grade's make, into a folder of its own beside the others.
GRADE_HANDOFF_BUILD = build/handoff/grade_1200

handoff-grade:
	rm -f $(GRADE_HANDOFF_BUILD)/mc_pipe/manifest.txt $(GRADE_HANDOFF_BUILD)/bevel_mc/manifest.txt
	$(MAKE) $(GRADE_SETTINGS) HANDOFF_BUILD=$(GRADE_HANDOFF_BUILD) HANDOFF_GRADE=1200 -k -j $(HANDOFF_SESSIONS) \
	    handoff-pipe-files handoff-top-files

# Hand-off of the grade's top of release 1.3
# The grade's make hands off the ECO's top into a folder of its own, with the top's files taken from the ECO
# and held to be newer than the grade's hold ECO that it started from. It reads the grade's partition hand-off
# above and writes no partition of its own, so that hand-off must be whole and newer than the partition's
# views, or the top's rules would copy newer views into it.
R13_GRADE_HANDOFF_BUILD = build/handoff/grade_1200_1_3
R13_GRADE_HANDOFF_PIPE = $(GRADE_HANDOFF_BUILD)/mc_pipe
R13_GRADE_PIPE_VIEWS = $(GRADE_PIPE_BUILD)/views/mc_pipe.lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(GRADE_PIPE_BUILD)/views/mc_pipe_$(corner).lib)
R13_GRADE_HANDOFF_SETTINGS = HANDOFF_BUILD=$(R13_GRADE_HANDOFF_BUILD) HANDOFF_GRADE=1200 HANDOFF_GRADE_RELEASE=1.3 \
	HANDOFF_PIPE=$(R13_GRADE_HANDOFF_PIPE) HANDOFF_TOP_FROM=$(R13_GRADE_BUILD) \
	HANDOFF_OLDER_THAN_bevel_mc= HANDOFF_NEWER_THAN_bevel_mc=$(GRADE_TOP_BUILD)/eco.done

handoff-grade-1-3:
	rm -f $(R13_GRADE_HANDOFF_BUILD)/bevel_mc/manifest.txt
	@for view in $(R13_GRADE_PIPE_VIEWS); do test $(R13_GRADE_HANDOFF_PIPE)/manifest.txt -nt $$view || { \
	    echo "handoff: $(R13_GRADE_HANDOFF_PIPE)/manifest.txt is missing or not newer than $$view (make handoff-grade)"; \
	    exit 1; }; done
	$(MAKE) $(GRADE_SETTINGS) $(R13_GRADE_HANDOFF_SETTINGS) -k -j $(HANDOFF_SESSIONS) handoff-top-files
.PHONY: handoff-grade handoff-grade-1-3
