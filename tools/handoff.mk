# Hand-off sessions of the layout tool

# handoff_layout: settings, log path without its extension, script
handoff_layout = mkdir -p $(dir $(2)) && $(1) $(LAYOUT) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(2).log $(3) \
	> /dev/null 2>&1 || { tail -20 $(2).log; exit 1; }

# Settings of each level's sessions
HANDOFF_ENV = PLATFORM_DIR=$(ASAP7) TECH_LEF=$(ASAP7_TECH_LEF) SUPPLY_VOLTS=$(HANDOFF_SUPPLY_VOLTS)
HANDOFF_ENV_mc_pipe = $(HANDOFF_ENV) LEVEL=mc_pipe HANDOFF_DIR=$(HANDOFF_PIPE) \
	DB=$(HANDOFF_PIPE)/mc_pipe.odb DB_SOURCE=$(PIPE_ROUTED) LEFS="$(PIPE_CELL_LEFS) $(HANDOFF_PIPE_MACRO_LEF)" \
	FUNC_SDC=$(PIPE_FUNC_SDC) SHIFT_SDC=$(HANDOFF_PIPE_SHIFT_SDC) IR_SOURCES=ports BLOCK_POWER=

# Every top level is the module bevel_mc, so their sessions write files of that name into their own folders.
# handoff_env_top: level
handoff_env_top = $(HANDOFF_ENV) LEVEL=bevel_mc HANDOFF_DIR=$(HANDOFF_BUILD)/$(1) \
	DB=$(HANDOFF_BUILD)/$(1)/bevel_mc.odb DB_SOURCE=$(HANDOFF_SOURCE_$(1)) LEFS="$(TOP_CELL_LEFS) $(HANDOFF_PIPE)/mc_pipe.lef" \
	FUNC_SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) VIEW_SDC=$(HANDOFF_BUILD)/$(1)/views/func.sdc IR_SOURCES=bumps \
	BLOCK_POWER="mc_pipe $(HANDOFF_PIPE_POWER)"
HANDOFF_ENV_bevel_mc = $(call handoff_env_top,bevel_mc)
HANDOFF_ENV_bevel_mc_eco = $(call handoff_env_top,bevel_mc_eco)
HANDOFF_ENV_bevel_mc_1_3 = $(call handoff_env_top,bevel_mc_1_3)

# Libraries of a level at a corner: corner
handoff_libs_mc_pipe = $(call pipe_libs,$(1)) $(HANDOFF_PIPE_MACRO_LIB)
handoff_libs_bevel_mc = $(call pipe_libs,$(1)) $(HANDOFF_PIPE)/mc_pipe_$(1).lib
handoff_libs_bevel_mc_eco = $(call handoff_libs_bevel_mc,$(1))
handoff_libs_bevel_mc_1_3 = $(call handoff_libs_bevel_mc,$(1))

# Files that a level's sessions read besides its database: corner
# The top's drop counts each partition at the power of the partition's own hand-off.
HANDOFF_PIPE_POWER = $(HANDOFF_PIPE)/reports/power_TT_func.json
handoff_inputs_mc_pipe = $(call handoff_content,$(PIPE_CONSTRAINTS))
handoff_inputs_bevel_mc = $(call handoff_content,$(TOP_SDC) $(TOP_SHIFT_SDC) flow/bevel_mc/bumps.tcl) \
	$(HANDOFF_PIPE)/mc_pipe.lef $(HANDOFF_PIPE)/mc_pipe_$(1).lib $(if $(filter TT,$(1)),$(HANDOFF_PIPE_POWER))
handoff_inputs_bevel_mc_eco = $(call handoff_inputs_bevel_mc,$(1))
handoff_inputs_bevel_mc_1_3 = $(call handoff_inputs_bevel_mc,$(1))

# handoff_corner: level, corner
handoff_corner = $(call handoff_layout,$(HANDOFF_ENV_$(1)) CORNER=$(2) LIBS="$(call handoff_libs_$(1),$(2))",\
	$(HANDOFF_BUILD)/$(1)/logs/corner_$(2),flow/handoff/corner.tcl)

# Sessions of a level: parasitics, constraints and setup at SS, then hold at FF and drop at TT on the same
# parasitics, and the pin order
# handoff_sessions: level, design
define handoff_sessions
$(addprefix $(HANDOFF_BUILD)/$(1)/,$(2)_SS.spef $(2)_func.sdc $(2)_shift.sdc $(addprefix reports/,$(HANDOFF_REPORTS_SS))) &: \
		$(HANDOFF_BUILD)/$(1)/$(2).odb $(call handoff_inputs_$(1),SS) $(call handoff_content,flow/handoff/corner.tcl)
	$$(call handoff_corner,$(1),SS)

$(addprefix $(HANDOFF_BUILD)/$(1)/reports/,$(HANDOFF_REPORTS_FF)) &: \
		$(HANDOFF_BUILD)/$(1)/$(2)_SS.spef $(call handoff_inputs_$(1),FF) $(call handoff_content,flow/handoff/corner.tcl)
	$$(call handoff_corner,$(1),FF)

$(addprefix $(HANDOFF_BUILD)/$(1)/reports/,$(HANDOFF_REPORTS_TT)) &: \
		$(HANDOFF_BUILD)/$(1)/$(2)_SS.spef $(call handoff_inputs_$(1),TT) $(call handoff_content,flow/handoff/corner.tcl)
	$$(call handoff_corner,$(1),TT)

$(HANDOFF_BUILD)/$(1)/$(2).pin_order: $(HANDOFF_BUILD)/$(1)/$(2).odb $(call handoff_content,flow/handoff/pins.tcl flow/handoff/pin_order.tcl) \
		$(if $(filter bevel_mc,$(2)),$(HANDOFF_PIPE)/mc_pipe.lef)
	$$(call handoff_layout,$$(HANDOFF_ENV_$(1)),$(HANDOFF_BUILD)/$(1)/logs/pins,flow/handoff/pins.tcl)
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_sessions,$(level),$(HANDOFF_DESIGN_$(level)))))

# Partition views, as the top was built against them
# They must come from the routed database, which their session names in its log.
$(HANDOFF_PIPE)/mc_pipe_%.lib: FORCE
	$(call handoff_after,$(PIPE_BUILD)/views/mc_pipe_$*.lib,$(PIPE_ROUTED))
	@grep -q '^read $(PIPE_ROUTED) ' $(PIPE_BUILD)/abstract_$*.log || \
	    { echo "handoff: the $* view was not written from $(PIPE_ROUTED)"; exit 1; }
	$(call handoff_copy,$(PIPE_BUILD)/views/mc_pipe_$*.lib)

$(HANDOFF_PIPE)/mc_pipe.lef: $(HANDOFF_PIPE)/mc_pipe_SS.lib FORCE
	$(call handoff_copy,$(PIPE_BUILD)/views/mc_pipe.lef)

# Top views, one corner a session
# handoff_top_views: level
define handoff_top_views
$(HANDOFF_BUILD)/$(1)/bevel_mc_%.lib: $(HANDOFF_BUILD)/$(1)/bevel_mc.odb $(HANDOFF_BUILD)/$(1)/views/func.sdc $(HANDOFF_PIPE)/mc_pipe_%.lib \
		$(HANDOFF_PIPE)/mc_pipe.lef $(call handoff_content,flow/handoff/views.tcl)
	$$(call handoff_layout,$$(HANDOFF_ENV_$(1)) CORNER=$$* LIBS="$$(call handoff_libs_$(1),$$*)",\
	    $(HANDOFF_BUILD)/$(1)/logs/views_$$*,flow/handoff/views.tcl)

$(HANDOFF_BUILD)/$(1)/bevel_mc.lef: $(HANDOFF_BUILD)/$(1)/bevel_mc_SS.lib
endef

$(eval $(call handoff_top_views,bevel_mc))
$(eval $(call handoff_top_views,bevel_mc_eco))
$(eval $(call handoff_top_views,bevel_mc_1_3))

# Check that the hand-off refuses bad inputs
# Each case must fail with the message given. The pin order case needs the partition's hand-off first, and
# the last case edits the view session's log, which names the database that it read.

# handoff_expect_failure: case name, command, message that the output must hold
define handoff_expect_failure
	@echo "Hand-off fault $(1): running"
	@if $(2) > $(HANDOFF_FAULTS)/$(1).log 2>&1; then \
	    echo "Hand-off fault $(1): the check passed, so it is broken"; exit 1; fi
	@if ! grep -q "$(3)" $(HANDOFF_FAULTS)/$(1).log; then \
	    echo "Hand-off fault $(1): failed without '$(3)'"; tail -5 $(HANDOFF_FAULTS)/$(1).log; exit 1; fi
	@echo "Hand-off fault $(1): failed as expected: `grep -m1 "$(3)" $(HANDOFF_FAULTS)/$(1).log`"
endef

handoff-faults: $(HANDOFF_PIPE)/mc_pipe.pin_order
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)/pin_order $(HANDOFF_FAULTS)/top
	@awk 'NR == 6 {held = $$0; next} {print} NR == 7 {print held}' $(PIN_ORDER_DIR)/mc_pipe.pin_order \
	    > $(HANDOFF_FAULTS)/pin_order/mc_pipe.pin_order
	$(call handoff_expect_failure,pin_order,\
	    $(MAKE) PIN_ORDER_DIR=$(HANDOFF_FAULTS)/pin_order check-pin-order-pipe,is not the layout's)
	$(call handoff_expect_failure,missing_database,\
	    $(MAKE) HANDOFF_BUILD=$(HANDOFF_FAULTS)/out PIPE_ROUTED=$(HANDOFF_FAULTS)/none.odb \
	    $(HANDOFF_FAULTS)/out/mc_pipe/mc_pipe.odb,none.odb is missing)
	@mkdir -p $(HANDOFF_FAULTS)/gds
	@touch -d '1 minute ago' $(HANDOFF_FAULTS)/gds/final.gds
	@touch $(HANDOFF_FAULTS)/gds/final.def
	$(call handoff_expect_failure,stale_gds,\
	    $(MAKE) HANDOFF_BUILD=$(HANDOFF_FAULTS)/out PIPE_BUILD=$(HANDOFF_FAULTS)/gds \
	    $(HANDOFF_FAULTS)/out/mc_pipe/mc_pipe.gds,final.gds is missing or not newer than)
	@touch $(HANDOFF_FAULTS)/top/final.odb
	@touch -d '1 minute ago' $(HANDOFF_FAULTS)/top/eco.done
	$(call handoff_expect_failure,before_eco,\
	    $(MAKE) HANDOFF_BUILD=$(HANDOFF_FAULTS)/out TOP_BUILD=$(HANDOFF_FAULTS)/top \
	    $(HANDOFF_FAULTS)/out/bevel_mc/bevel_mc.odb,is missing or not newer than)
	@sed 's/^set_load .*/& ; set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]/' $(TOP_SDC) \
	    > $(HANDOFF_FAULTS)/driven.sdc
	$(call handoff_expect_failure,driven_view,\
	    $(MAKE) HANDOFF_BUILD=$(HANDOFF_FAULTS)/out TOP_SDC=$(HANDOFF_FAULTS)/driven.sdc \
	    $(HANDOFF_FAULTS)/out/bevel_mc/views/func.sdc,still drives the ports)
	@mkdir -p $(HANDOFF_FAULTS)/views/views
	@touch -d '1 minute ago' $(HANDOFF_FAULTS)/views/10_route.odb
	@cp $(PIPE_BUILD)/views/mc_pipe_SS.lib $(HANDOFF_FAULTS)/views/views/
	@sed 's|^read $(PIPE_ROUTED) |read $(HANDOFF_FAULTS)/views/7_place.odb |' $(PIPE_BUILD)/abstract_SS.log \
	    > $(HANDOFF_FAULTS)/views/abstract_SS.log
	$(call handoff_expect_failure,placed_view,\
	    $(MAKE) HANDOFF_BUILD=$(HANDOFF_FAULTS)/out PIPE_BUILD=$(HANDOFF_FAULTS)/views \
	    $(HANDOFF_FAULTS)/out/mc_pipe/mc_pipe_SS.lib,was not written from)
	@echo "Hand-off faults: every check refused its bad input"

.PHONY: handoff-faults

# Check that the hand-off of release 1.1 refuses bad inputs
# The pin order case needs the ECO's pin order first. The dates of the other cases run from the ECO's
# database, through the release's mark eco.done and the GDS, to the DEF, so that only the pair under test is
# out of order.
HANDOFF_ECO_FAULTS = $(HANDOFF_BUILD)/faults_eco

handoff-eco-faults: HANDOFF_FAULTS = $(HANDOFF_ECO_FAULTS)
handoff-eco-faults: $(HANDOFF_ECO)/bevel_mc.pin_order
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)/pin_order $(HANDOFF_FAULTS)/release $(HANDOFF_FAULTS)/eco
	@awk 'NR == 6 {held = $$0; next} {print} NR == 7 {print held}' $(PIN_ORDER_DIR)/bevel_mc.pin_order \
	    > $(HANDOFF_FAULTS)/pin_order/bevel_mc.pin_order
	$(call handoff_expect_failure,eco_pin_order,\
	    $(MAKE) PIN_ORDER_DIR=$(HANDOFF_FAULTS)/pin_order check-pin-order-eco,is not the layout's)
	@touch -d '3 minutes ago' $(HANDOFF_FAULTS)/eco/final.odb
	@touch -d '2 minutes ago' $(HANDOFF_FAULTS)/release/eco.done
	@touch -d '1 minute ago' $(HANDOFF_FAULTS)/eco/final.gds
	@touch $(HANDOFF_FAULTS)/eco/final.def
	$(call handoff_expect_failure,eco_before_release,\
	    $(MAKE) HANDOFF_BUILD=$(HANDOFF_FAULTS)/out ECO_BUILD=$(HANDOFF_FAULTS)/eco TOP_BUILD=$(HANDOFF_FAULTS)/release \
	    $(HANDOFF_FAULTS)/out/bevel_mc_eco/bevel_mc.odb,final.odb is missing or not newer than $(HANDOFF_FAULTS)/release/eco.done)
	$(call handoff_expect_failure,eco_stale_gds,\
	    $(MAKE) HANDOFF_BUILD=$(HANDOFF_FAULTS)/out ECO_BUILD=$(HANDOFF_FAULTS)/eco TOP_BUILD=$(HANDOFF_FAULTS)/release \
	    $(HANDOFF_FAULTS)/out/bevel_mc_eco/bevel_mc.gds,final.gds is missing or not newer than $(HANDOFF_FAULTS)/eco/final.def)
	@echo "Hand-off faults of release 1.1: every check refused its bad input"

.PHONY: handoff-eco-faults
