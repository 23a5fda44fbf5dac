# Checks of every landing

CI_OUT := build/ci
CI_LOGS := $(CI_OUT)/logs
CI_STATUS := $(CI_OUT)/status
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_ECO_CHECKS := lock,design,bench

# Lanes and their threads
# The three lanes run side by side and each runs one step at a time, so CI takes at most 14 threads. The
# top's function checks are the longest step, and their mutants gain the most from threads, so they get a
# lane of their own with the most.
CI_TOP_LANE := top-function
CI_CHECK_LANE := pipe-function handshake-bench handshake-bench-fault handshake-bench-short reset-proof model-tests \
	eco-function handshake-bench-eco handshake-bench-short-eco port-bench-eco top-early grade-design \
	handshake-bench-1200 port-bench-1200 stamp-race function-1-3 grade-function-1-3
CI_FLOW_LANE := pipe-global pipe-equivalence pipe-place pipe-views top-synth pipe-early top-equivalence \
	check-floorplan-pipe pipe-flow-faults grade-pipe-global grade-pipe-equivalence grade-pipe-place grade-pipe-views \
	grade-top-synth grade-pipe-early grade-top-early top-early-1-3 grade-top-early-1-3
CI_STEPS := $(CI_CHECK_LANE) $(CI_TOP_LANE) $(CI_FLOW_LANE)
CI_TOP_THREADS := 8
CI_CHECK_THREADS := 3
CI_FLOW_THREADS := 3

# Sub-makes of a step
# Each runs one job at a time, or it would take jobs from the lanes' make beyond its lane's threads. The
# flow lane alone builds the layouts and their stamps. The make steps of the check lane keep their stamps in
# a folder of their own, because the flow lane rewrites build/stamps at the same time, and their targets are
# phony, so the stamps decide nothing there.
ci_make = $(MAKE) -j 1 --no-print-directory
CI_FLOW_MAKE = $(ci_make) PIPE_THREADS=$(CI_FLOW_THREADS) TOP_THREADS=$(CI_FLOW_THREADS)
CI_CHECK_MAKE = $(ci_make) STAMPS=$(CI_OUT)/stamps CHECKS_THREADS=$(CI_CHECK_THREADS)

# Views of the partition from its detailed placement, since CI builds no clock tree
CI_VIEWS = PIPE_VIEW_DB=$(PIPE_PLACED) PIPE_VIEW_CLOCK_TREE=0 PIPE_VIEW_PARASITICS=placement
CI_GRADE_VIEWS = PIPE_VIEW_DB=$(GRADE_PIPE_BUILD)/7_place.odb PIPE_VIEW_CLOCK_TREE=0 PIPE_VIEW_PARASITICS=placement
CI_GRADE_MAKE = $(CI_FLOW_MAKE) GRADE_THREADS=$(CI_FLOW_THREADS)

# Run every step, then count them
# A step that failed, or did not run because a step that it needs failed, fails CI.
ci: tools-present
	@rm -rf $(CI_STATUS) && mkdir -p $(CI_STATUS) $(CI_LOGS)
	@echo "ci: $(words $(CI_STEPS)) steps in three lanes, logs in $(CI_LOGS)"
	@status=0; \
	$(MAKE) --no-print-directory -j 3 ci-steps || status=$$?; \
	passed=0; \
	for step in $(CI_STEPS); do \
	    if [ "$$(cat $(CI_STATUS)/$$step 2> /dev/null)" = pass ]; then passed=$$((passed + 1)); \
	    else echo "ci: $$step: $$(cat $(CI_STATUS)/$$step 2> /dev/null || echo 'no verdict')"; fi; \
	done; \
	failed=$$(($(words $(CI_STEPS)) - passed)); \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$status -eq 0 ]
.PHONY: ci

# ci_step: step, title, steps that it needs, command
# A step always ends without error, so that make goes on with the other lanes, and leaves its verdict in
# the status folder. Its output goes to its log, whose end is printed when it fails.
define ci_step
	@for need in $(3); do \
	    if [ "$$(cat $(CI_STATUS)/$$need 2> /dev/null)" != pass ]; then \
	        echo "ci: $(2): not run, because $$need did not pass"; echo "not run" > $(CI_STATUS)/$(1); exit 0; fi; \
	done; \
	echo "ci: $(2)"; \
	start=$$(date +%s); \
	if ( $(4) ) > $(CI_LOGS)/$(1).log 2>&1; then \
	    echo "ci: $(2): passed in $$(($$(date +%s) - start)) s"; echo pass > $(CI_STATUS)/$(1); \
	else \
	    echo "ci: $(2): FAIL after $$(($$(date +%s) - start)) s, the end of $(CI_LOGS)/$(1).log:"; \
	    tail -n 30 $(CI_LOGS)/$(1).log | sed 's/^/$(1): /'; echo failed > $(CI_STATUS)/$(1); \
	fi
endef

# Chain each lane's steps in order
ci_lane = $(if $(word 2,$(1)),$(eval ci-$(word 2,$(1)): | ci-$(word 1,$(1)))$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))
$(call ci_lane,$(CI_CHECK_LANE))
$(call ci_lane,$(CI_FLOW_LANE))

# Top lane

ci-top-function:
	$(call ci_step,top-function,top function checks,,\
	    signoff run signoff/bevel_mc.toml -j $(CI_TOP_THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/bevel_mc_function)

# Check lane
# The top's early sign-off runs here rather than in the flow lane, once the flow lane has synthesized the
# top, to even out the lanes.

ci-pipe-function:
	$(call ci_step,pipe-function,partition function checks,,\
	    signoff run signoff/mc_pipe.toml -j $(CI_CHECK_THREADS) --only $(CI_FUNCTION_CHECKS) --out $(CI_OUT)/mc_pipe_function)

ci-handshake-bench:
	$(call ci_step,handshake-bench,register crossing under resets of either domain,,$(CI_CHECK_MAKE) handshake-bench)

ci-stamp-race:
	$(call ci_step,stamp-race,content stamps under makes side by side,,$(CI_CHECK_MAKE) check-stamp-race)

ci-handshake-bench-fault:
	$(call ci_step,handshake-bench-fault,register crossing with its planted fault,,$(CI_CHECK_MAKE) handshake-bench-fault)

ci-handshake-bench-short:
	$(call ci_step,handshake-bench-short,register crossing with a short quiet time,,$(CI_CHECK_MAKE) handshake-bench-short)

ci-reset-proof:
	$(call ci_step,reset-proof,proof behind the partition's reset exception,,$(CI_CHECK_MAKE) pipe-reset-proof)

ci-model-tests:
	$(call ci_step,model-tests,reference model tests,,python3 -m pytest -q model/tests)

# Release 1.1: the ECO's own configuration on the patched RTL and testbench, and the crossing and port
# benches on the patched RTL
ci-eco-function:
	$(call ci_step,eco-function,release 1.1 function checks,,\
	    $(CI_CHECK_MAKE) eco-sources && \
	    signoff run signoff/bevel_mc_eco.toml -j $(CI_CHECK_THREADS) --only $(CI_ECO_CHECKS) --out $(CI_OUT)/bevel_mc_eco_function)

ci-handshake-bench-eco:
	$(call ci_step,handshake-bench-eco,register crossing of release 1.1 under resets,eco-function,$(CI_CHECK_MAKE) handshake-bench-eco)

ci-handshake-bench-short-eco:
	$(call ci_step,handshake-bench-short-eco,register crossing of release 1.1 with a short quiet time,eco-function,\
	    $(CI_CHECK_MAKE) handshake-bench-short-eco)

ci-port-bench-eco:
	$(call ci_step,port-bench-eco,register port of release 1.1 under core resets,eco-function,$(CI_CHECK_MAKE) port-bench-eco)

ci-top-early: | ci-top-synth
	$(call ci_step,top-early,early sign-off of the synthesized top,top-synth,\
	    signoff run signoff/bevel_mc.toml -j $(CI_CHECK_THREADS) --early $(TOP_SYNTH) --out $(CI_OUT)/bevel_mc_early)

# Flow lane

ci-pipe-global:
	$(call ci_step,pipe-global,partition flow through global placement,,$(CI_FLOW_MAKE) pipe-global)

ci-pipe-equivalence:
	$(call ci_step,pipe-equivalence,equivalence of the placed partition netlist with the RTL,pipe-global,\
	    $(CI_FLOW_MAKE) pipe-equivalence-6_global)

ci-pipe-place:
	$(call ci_step,pipe-place,partition through detailed placement,pipe-global,$(CI_FLOW_MAKE) pipe-place)

ci-pipe-views:
	$(call ci_step,pipe-views,views of the placed partition,pipe-place,$(CI_FLOW_MAKE) pipe-views $(CI_VIEWS))

ci-top-synth:
	$(call ci_step,top-synth,top synthesis against views of the placed partition,pipe-views,\
	    $(CI_FLOW_MAKE) top-synth $(CI_VIEWS))

ci-pipe-early:
	$(call ci_step,pipe-early,early sign-off of the placed partition,pipe-place,\
	    signoff run signoff/mc_pipe.toml -j $(CI_FLOW_THREADS) --early $(PIPE_PLACED_DEF) --out $(CI_OUT)/mc_pipe_early)

ci-top-equivalence:
	$(call ci_step,top-equivalence,equivalence of the synthesized top with the RTL$(comma) partitions as black boxes,top-synth,\
	    $(CI_FLOW_MAKE) top-equivalence-synth $(CI_VIEWS))

ci-check-floorplan-pipe:
	$(call ci_step,check-floorplan-pipe,floorplan and scan targets,pipe-place,$(CI_FLOW_MAKE) check-floorplan-pipe)

ci-pipe-flow-faults:
	$(call ci_step,pipe-flow-faults,flow refusals on bad inputs,pipe-place,$(CI_FLOW_MAKE) pipe-flow-faults)

# Release 1.2: the grade's configurations, the crossing and port benches at its clocks, its partition through
# placement with the checks of its stages, its netlist against the RTL, and early sign-off of both levels
GRADE_CONFIGS = signoff/mc_pipe_1200.toml signoff/bevel_mc_1200.toml

ci-grade-design:
	$(call ci_step,grade-design,configurations and design checks of the 1200 MHz grade,eco-function,\
	    for config in $(GRADE_CONFIGS); do \
	        signoff run $$config -j $(CI_CHECK_THREADS) --only lock$(comma)design \
	            --out $(CI_OUT)/$$(basename $$config .toml)_design || exit 1; done)

ci-handshake-bench-1200:
	$(call ci_step,handshake-bench-1200,register crossing of the 1200 MHz grade under resets,eco-function,\
	    $(CI_CHECK_MAKE) handshake-bench-1200)

ci-port-bench-1200:
	$(call ci_step,port-bench-1200,register port of the 1200 MHz grade under core resets,eco-function,\
	    $(CI_CHECK_MAKE) port-bench-1200)

ci-grade-pipe-global:
	$(call ci_step,grade-pipe-global,partition of the grade through global placement,pipe-global,$(CI_GRADE_MAKE) grade-pipe-global)

ci-grade-pipe-equivalence:
	$(call ci_step,grade-pipe-equivalence,equivalence of the grade's placed partition netlist with the RTL,grade-pipe-global,\
	    $(CI_GRADE_MAKE) grade-pipe-equivalence-6_global)

ci-grade-pipe-place:
	$(call ci_step,grade-pipe-place,partition of the grade through detailed placement,grade-pipe-global,\
	    $(CI_GRADE_MAKE) grade-pipe-place)

ci-grade-pipe-views:
	$(call ci_step,grade-pipe-views,views of the grade's placed partition,grade-pipe-place,\
	    $(CI_GRADE_MAKE) grade-pipe-views $(CI_GRADE_VIEWS))

ci-grade-top-synth:
	$(call ci_step,grade-top-synth,top synthesis of the grade against views of its placed partition,grade-pipe-views,\
	    $(CI_GRADE_MAKE) grade-top-synth $(CI_GRADE_VIEWS))

ci-grade-pipe-early:
	$(call ci_step,grade-pipe-early,early sign-off of the grade's placed partition,grade-pipe-place,\
	    signoff run signoff/mc_pipe_1200.toml -j $(CI_FLOW_THREADS) --early $(GRADE_PIPE_BUILD)/7_place.def \
	        --out $(CI_OUT)/mc_pipe_1200_early)

ci-grade-top-early:
	$(call ci_step,grade-top-early,early sign-off of the grade's synthesized top,grade-top-synth,\
	    signoff run signoff/bevel_mc_1200.toml -j $(CI_FLOW_THREADS) --early $(GRADE_TOP_BUILD)/synth.v \
	        --out $(CI_OUT)/bevel_mc_1200_early)

# Release 1.3: both new tops' configurations with their testbench, and early sign-off of their synthesized
# netlists against views of the placed partitions
R13_CONFIG = signoff/bevel_mc_1_3.toml
R13_GRADE_CONFIG = signoff/bevel_mc_1200_1_3.toml

ci-function-1-3:
	$(call ci_step,function-1-3,release 1.3 function checks,eco-function,\
	    $(CI_CHECK_MAKE) $(R13_SOURCES_DONE) && \
	    signoff run $(R13_CONFIG) -j $(CI_CHECK_THREADS) --only $(CI_ECO_CHECKS) --out $(CI_OUT)/bevel_mc_1_3_function)

ci-grade-function-1-3:
	$(call ci_step,grade-function-1-3,release 1.3 function checks of the 1200 MHz grade,function-1-3,\
	    signoff run $(R13_GRADE_CONFIG) -j $(CI_CHECK_THREADS) --only $(CI_ECO_CHECKS) \
	        --out $(CI_OUT)/bevel_mc_1200_1_3_function)

ci-top-early-1-3:
	$(call ci_step,top-early-1-3,early sign-off of release 1.3's synthesized top,top-synth,\
	    $(CI_FLOW_MAKE) r13-synth $(CI_VIEWS) && \
	    signoff run $(R13_CONFIG) -j $(CI_FLOW_THREADS) --early $(R13_SYNTH) --out $(CI_OUT)/bevel_mc_1_3_early)

ci-grade-top-early-1-3:
	$(call ci_step,grade-top-early-1-3,early sign-off of release 1.3's synthesized top of the grade,grade-top-synth,\
	    $(CI_GRADE_MAKE) grade-1-3-r13-synth $(CI_GRADE_VIEWS) && \
	    signoff run $(R13_GRADE_CONFIG) -j $(CI_FLOW_THREADS) --early $(R13_GRADE_BUILD)/synth.v \
	        --out $(CI_OUT)/bevel_mc_1200_1_3_early)

ci-steps: $(addprefix ci-,$(CI_STEPS))
.PHONY: ci-steps $(addprefix ci-,$(CI_STEPS))

# Floorplan and scan targets of the placed partition
check-floorplan-pipe:
	python3 tests/check_floorplan.py pipe $(PIPE_PLACED_DEF) $(FLOORPLAN_CHECK_PIPE)
.PHONY: check-floorplan-pipe
