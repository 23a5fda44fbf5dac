# Hand-off of the partition, the top and the top's ECOs

# Variables here are recursive, because this file is read before the partition's settings. Targets are
# named from these variables only, and the levels' own paths are read in recipes.
HANDOFF_BUILD = build/handoff
HANDOFF_PIPE = $(HANDOFF_BUILD)/mc_pipe
HANDOFF_TOP = $(HANDOFF_BUILD)/bevel_mc
HANDOFF_ECO = $(HANDOFF_BUILD)/bevel_mc_eco
HANDOFF_R13 = $(HANDOFF_BUILD)/bevel_mc_1_3
HANDOFF_CORNERS = SS TT FF

# Design and routed database of each level
# Releases 1.1 and 1.3 are the top's own module after an ECO, so their files keep the module's name in folders
# of their own, like the cells in their views, and chip integration can take any folder as it is.
HANDOFF_LEVELS = mc_pipe bevel_mc bevel_mc_eco bevel_mc_1_3
HANDOFF_DESIGN_mc_pipe = mc_pipe
HANDOFF_DESIGN_bevel_mc = bevel_mc
HANDOFF_DESIGN_bevel_mc_eco = bevel_mc
HANDOFF_DESIGN_bevel_mc_1_3 = bevel_mc
HANDOFF_SOURCE_mc_pipe = $(PIPE_ROUTED)
HANDOFF_SOURCE_bevel_mc = $(HANDOFF_TOP_FROM)/final.odb
HANDOFF_SOURCE_bevel_mc_eco = $(ECO_FINAL)
HANDOFF_SOURCE_bevel_mc_1_3 = $(R13_FINAL)

# At most four threads a session and two sessions at once
HANDOFF_THREADS = 4
HANDOFF_SESSIONS = 2

# Supply of the typical Liberty, the corner of the drop analysis
HANDOFF_SUPPLY_VOLTS = 0.70

# The partition's macro and shift constraints
HANDOFF_PIPE_MACRO = fakeram_256x64
HANDOFF_PIPE_MACRO_LEF = $(ASAP7)/lef/$(HANDOFF_PIPE_MACRO).lef
HANDOFF_PIPE_MACRO_LIB = $(filter %/$(HANDOFF_PIPE_MACRO).lib,$(MACRO_LIBS))
HANDOFF_PIPE_SHIFT_SDC = $(filter %/shift.sdc,$(PIPE_CONSTRAINTS))

# Stamps of the hand-off's inputs by content
# They are kept apart from the layout's stamps, so that a hand-off writes nothing outside its own folder.
HANDOFF_STAMPS = $(HANDOFF_BUILD)/stamps
handoff_content = $(addprefix $(HANDOFF_STAMPS)/,$(addsuffix .sum,$(1)))

$(HANDOFF_STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Committed pin order files
PIN_ORDER_DIR = doc/pin_order

# Bad inputs of the hand-off's own checks
HANDOFF_FAULTS = $(HANDOFF_BUILD)/faults

# Files and reports of a level: level
handoff_files = $(addprefix $(HANDOFF_BUILD)/$(1)/$(HANDOFF_DESIGN_$(1)),.odb .def .gds .v .lef .pin_order \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) _func.sdc _shift.sdc)
handoff_reports = $(addprefix $(HANDOFF_BUILD)/$(1)/reports/,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_REPORTS_$(corner))))

# Reports of each corner's session
HANDOFF_REPORTS_SS = timing_setup_SS_func.rpt timing_setup_SS_shift.rpt
HANDOFF_REPORTS_TT = power_TT_func.rpt power_TT_func.json ir_VDD.rpt ir_VSS.rpt
HANDOFF_REPORTS_FF = timing_hold_FF_func.rpt timing_hold_FF_shift.rpt

# Copy a signed-off file
# The hand-off builds no layout. A missing file stops it, and a copy is rewritten only when its content
# changes, so that the sessions that read it are not redone.
# handoff_copy: signed-off file
handoff_copy = @test -f $(1) || { echo "handoff: $(1) is missing"; exit 1; }; \
	mkdir -p $(@D); cmp -s $(1) $@ || { cp $(1) $@ && echo "handoff: copied $(1) to $@"; }

# handoff_after: file, file that it must be newer than
# A stale file also takes its old copy away, so that the hand-off never holds files of two layouts.
handoff_after = @test $(1) -nt $(2) || { echo "handoff: $(1) is missing or not newer than $(2)"; rm -f $@; exit 1; }

# Partition: the route stage's database, DEF and netlist, and the GDS merged from that DEF
$(HANDOFF_PIPE)/mc_pipe.odb: FORCE
	$(call handoff_copy,$(PIPE_ROUTED))

$(HANDOFF_PIPE)/mc_pipe.def: FORCE
	$(call handoff_copy,$(PIPE_ROUTED_DEF))

$(HANDOFF_PIPE)/mc_pipe.v: FORCE
	$(call handoff_copy,$(PIPE_BUILD)/10_route.v)

$(HANDOFF_PIPE)/mc_pipe.gds: FORCE
	$(call handoff_after,$(PIPE_BUILD)/final.gds,$(PIPE_ROUTED_DEF))
	$(call handoff_copy,$(PIPE_BUILD)/final.gds)

# Top levels: the final database, DEF, netlist and GDS of each release
# Release 1.0's files are those that the hold ECO rewrote, so they must be older than its mark eco.done.
# Release 1.1's ECO starts from them, so its files must be newer than that mark. Release 1.3's ECO starts
# from release 1.1's database, so its files must be newer than that database. A GDS must be newer than its
# DEF. The level bevel_mc takes its files from HANDOFF_TOP_FROM, which the grade's make of release 1.3
# points at the grade's ECO, together with the marks.
HANDOFF_TOP_FROM = $(TOP_BUILD)
HANDOFF_FROM_bevel_mc.odb = $(HANDOFF_TOP_FROM)/final.odb
HANDOFF_FROM_bevel_mc.def = $(HANDOFF_TOP_FROM)/final.def
HANDOFF_FROM_bevel_mc.v = $(HANDOFF_TOP_FROM)/final.v
HANDOFF_FROM_bevel_mc.gds = $(HANDOFF_TOP_FROM)/final.gds
HANDOFF_FROM_bevel_mc_eco.odb = $(ECO_FINAL)
HANDOFF_FROM_bevel_mc_eco.def = $(ECO_FINAL_DEF)
HANDOFF_FROM_bevel_mc_eco.v = $(ECO_BUILD)/final.v
HANDOFF_FROM_bevel_mc_eco.gds = $(ECO_GDS)
HANDOFF_FROM_bevel_mc_1_3.odb = $(R13_FINAL)
HANDOFF_FROM_bevel_mc_1_3.def = $(R13_FINAL_DEF)
HANDOFF_FROM_bevel_mc_1_3.v = $(R13_TOP_BUILD)/final.v
HANDOFF_FROM_bevel_mc_1_3.gds = $(R13_GDS)
HANDOFF_OLDER_THAN_bevel_mc = $(TOP_ECO_DONE)
HANDOFF_NEWER_THAN_bevel_mc_eco = $(TOP_ECO_DONE)
HANDOFF_NEWER_THAN_bevel_mc_1_3 = $(R13_START_DONE)

# handoff_top_layout: level
define handoff_top_layout
$(addprefix $(HANDOFF_BUILD)/$(1)/bevel_mc.,odb def v gds): $(HANDOFF_BUILD)/$(1)/bevel_mc.%: FORCE
	$$(if $$(HANDOFF_OLDER_THAN_$(1)),$$(call handoff_after,$$(HANDOFF_OLDER_THAN_$(1)),$$(HANDOFF_FROM_$(1).$$*)))
	$$(if $$(HANDOFF_NEWER_THAN_$(1)),$$(call handoff_after,$$(HANDOFF_FROM_$(1).$$*),$$(HANDOFF_NEWER_THAN_$(1))))
	$$(if $$(filter gds,$$*),$$(call handoff_after,$$(HANDOFF_FROM_$(1).gds),$$(HANDOFF_FROM_$(1).def)))
	$$(call handoff_copy,$$(HANDOFF_FROM_$(1).$$*))
endef

$(eval $(call handoff_top_layout,bevel_mc))
$(eval $(call handoff_top_layout,bevel_mc_eco))
$(eval $(call handoff_top_layout,bevel_mc_1_3))

# Functional constraints of the top's views, without outside drivers
$(HANDOFF_TOP)/views/func.sdc $(HANDOFF_ECO)/views/func.sdc $(HANDOFF_R13)/views/func.sdc: FORCE
	@mkdir -p $(@D)
	@grep -v '^[[:space:]]*set_driving_cell[[:space:]]' $(TOP_SDC) > $@.new
	@if grep -n set_driving_cell $@.new; then echo "handoff: $(TOP_SDC) still drives the ports"; rm $@.new; exit 1; fi
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Manifest of a level: size and checksum of each file
# handoff_manifest: level, source database
HANDOFF_NOTE_bevel_mc_eco = "This is release 1.1, an ECO on the top of release 1.0 in ../bevel_mc, with the partition" \
	"in ../mc_pipe. Its pin order equals doc/pin_order/bevel_mc.pin_order but for the line that names the database."
HANDOFF_NOTE_bevel_mc_1_3 = "This is release 1.3, an ECO on the top of release 1.1 in ../bevel_mc_eco, with" \
	"the partition in ../mc_pipe. Its pin order equals doc/pin_order/bevel_mc.pin_order but for the line that" \
	"names the database."

# Release 1.2 hands off both levels under release 1.0's names in a folder of its own (handoff-grade in
# mk/grade_1200.mk), which sets HANDOFF_GRADE to the grade's frequency in MHz. Release 1.3 hands off the grade's
# top after its ECO in the same way (handoff-grade-1-3), with HANDOFF_GRADE_RELEASE set to 1.3.
HANDOFF_GRADE =
HANDOFF_GRADE_RELEASE = 1.2
HANDOFF_NOTE_GRADE_1.2 = "This is release 1.2, the $(HANDOFF_GRADE) MHz grade with release 1.1's function, rebuilt inside release" \
	"1.0's outlines. Its pin order equals doc/pin_order/$(1).pin_order but for the line that names the database."
HANDOFF_NOTE_GRADE_1.3 = "This is release 1.3 of the $(HANDOFF_GRADE) MHz grade, an ECO on the grade's top of" \
	"release 1.2 in ../../grade_$(HANDOFF_GRADE)/bevel_mc, with the partition in ../../grade_$(HANDOFF_GRADE)/mc_pipe." \
	"Its pin order equals doc/pin_order/$(1).pin_order but for the line that names the database."
HANDOFF_NOTE_GRADE = $(call HANDOFF_NOTE_GRADE_$(HANDOFF_GRADE_RELEASE),$(1))
HANDOFF_NOTE_mc_pipe = $(if $(HANDOFF_GRADE),$(call HANDOFF_NOTE_GRADE,mc_pipe))
HANDOFF_NOTE_bevel_mc = $(if $(HANDOFF_GRADE),$(call HANDOFF_NOTE_GRADE,bevel_mc))
handoff_manifest = { \
	echo "$(1) hand-off from $(2)";$(if $(HANDOFF_NOTE_$(1)), printf '%s\n' $(HANDOFF_NOTE_$(1));) \
	echo "The SPEF files of SS, TT and FF hold one extraction, because the kit has one set of extraction rules,"; \
	echo "so the corners share their RC. Reports are in reports/."; \
	echo; \
	cd $(HANDOFF_BUILD)/$(1) && for file in $(notdir $(call handoff_files,$(1))); do \
	    printf '%12d  %s\n' "$$(stat -c %s $$file)" "$$(sha256sum $$file)"; done; \
	} > $@

# Check that the committed pin order equals the signed-off layout's
# The ECOs must keep the pins of release 1.0, so their pin orders are held to the committed file of the top,
# all but the first line, which names the database that it was written from.
# check_pin_order: level
HANDOFF_PIN_ORDER_FIX = run make pin-order and commit it
HANDOFF_PIN_ORDER_FIX_bevel_mc_eco = the ECO must keep the pins of release 1.0
HANDOFF_PIN_ORDER_FIX_bevel_mc_1_3 = $(HANDOFF_PIN_ORDER_FIX_bevel_mc_eco)
HANDOFF_PIN_ORDER_FIX_bevel_mc = $(if $(filter 1.3,$(HANDOFF_GRADE_RELEASE)),$(HANDOFF_PIN_ORDER_FIX_bevel_mc_eco))
HANDOFF_PIN_ORDER_HEADER = -I '^\# Generated by flow/handoff/pin_order.tcl from '
HANDOFF_PIN_ORDER_DIFF = -u $(if $(HANDOFF_GRADE),$(HANDOFF_PIN_ORDER_HEADER))
HANDOFF_PIN_ORDER_DIFF_bevel_mc_eco = -u $(HANDOFF_PIN_ORDER_HEADER)
HANDOFF_PIN_ORDER_DIFF_bevel_mc_1_3 = -u $(HANDOFF_PIN_ORDER_HEADER)
check_pin_order = diff $(or $(HANDOFF_PIN_ORDER_DIFF_$(1)),$(HANDOFF_PIN_ORDER_DIFF)) \
	$(PIN_ORDER_DIR)/$(HANDOFF_DESIGN_$(1)).pin_order $(HANDOFF_BUILD)/$(1)/$(HANDOFF_DESIGN_$(1)).pin_order || \
	{ echo "pin order: $(PIN_ORDER_DIR)/$(HANDOFF_DESIGN_$(1)).pin_order is not the layout's; \
	$(or $(HANDOFF_PIN_ORDER_FIX_$(1)),$(HANDOFF_PIN_ORDER_FIX))"; exit 1; }

# Write the committed pin order files again from the signed-off layouts
pin-order-pipe: $(HANDOFF_PIPE)/mc_pipe.pin_order
	@mkdir -p $(PIN_ORDER_DIR)
	cp $< $(PIN_ORDER_DIR)/mc_pipe.pin_order

pin-order-top: $(HANDOFF_TOP)/bevel_mc.pin_order
	@mkdir -p $(PIN_ORDER_DIR)
	cp $< $(PIN_ORDER_DIR)/bevel_mc.pin_order

pin-order:
	$(MAKE) -j $(HANDOFF_SESSIONS) pin-order-pipe pin-order-top

# Hand-off of each level
# The manifest is written last and only when every file and report is made, so a hand-off without one is
# incomplete. The parasitics of the typical and fast corners are copies of the slow corner's, because the kit
# has one set of extraction rules.
# handoff_level: target name, level, what its pin order is checked against
define handoff_level
$(addprefix $(HANDOFF_BUILD)/$(2)/$(HANDOFF_DESIGN_$(2)),_TT.spef _FF.spef): $(HANDOFF_BUILD)/$(2)/$(HANDOFF_DESIGN_$(2))_SS.spef
	cp $$< $$@

$(HANDOFF_BUILD)/$(2)/manifest.txt: $(call handoff_files,$(2)) $(call handoff_reports,$(2))
	$$(call handoff_manifest,$(2),$$(HANDOFF_SOURCE_$(2)))

check-pin-order-$(1): $(HANDOFF_BUILD)/$(2)/$(HANDOFF_DESIGN_$(2)).pin_order
	@$$(call check_pin_order,$(2))
	@echo "pin order: $$(PIN_ORDER_DIR)/$(HANDOFF_DESIGN_$(2)).pin_order matches the routed $(3)"

handoff-$(1)-files: $(HANDOFF_BUILD)/$(2)/manifest.txt check-pin-order-$(1)

handoff-$(1):
	rm -f $(HANDOFF_BUILD)/$(2)/manifest.txt
	$$(MAKE) -j $$(HANDOFF_SESSIONS) handoff-$(1)-files

.PHONY: check-pin-order-$(1) handoff-$(1)-files handoff-$(1)
endef

$(eval $(call handoff_level,pipe,mc_pipe,partition))
$(eval $(call handoff_level,top,bevel_mc,top))
$(eval $(call handoff_level,eco,bevel_mc_eco,top of release 1.1))
$(eval $(call handoff_level,r13,bevel_mc_1_3,top of release 1.3))

# Hand-off of the three levels of releases 1.0 and 1.1, of the grade's two, and of release 1.3's two tops
# Every level goes on after a failure of another, so that one missing layout leaves the others' hand-offs whole.
# The grade's top of release 1.3 comes last, because it reads the hand-off of the grade's partition.
handoff:
	rm -f $(HANDOFF_PIPE)/manifest.txt $(HANDOFF_TOP)/manifest.txt $(HANDOFF_ECO)/manifest.txt \
	    $(HANDOFF_R13)/manifest.txt
	status=0; \
	$(MAKE) -k -j $(HANDOFF_SESSIONS) handoff-pipe-files handoff-top-files handoff-eco-files handoff-r13-files || status=1; \
	$(MAKE) handoff-grade || status=1; \
	$(MAKE) handoff-grade-1-3 || status=1; \
	exit $$status

.PHONY: pin-order-pipe pin-order-top pin-order handoff
