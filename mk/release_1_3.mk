# Release 1.3: the mends of the top's RTL as an ECO on both routed tops

R13_BUILD = build/bevel_mc_1_3
R13_SRC = $(R13_BUILD)/src
R13_RTL_PATCH = eco/rtl_1_3.patch
R13_TB_PATCH = eco/tb_1_3.patch
R13_SOURCES_DONE = $(R13_SRC)/patched

# Patched sources
# The copy takes release 1.1's patches and then release 1.3's. The copy under R13_BEFORE_SRC takes release
# 1.1's patches and only the testbench patch of release 1.3, so that each new test is seen to fail on the
# sources that have the defects. Both are made by release 1.1's rule.
R13_PATCHES = $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(R13_RTL_PATCH) $(wildcard $(R13_TB_PATCH))
R13_BEFORE_PATCHES = $(ECO_RTL_PATCH) $(ECO_TB_PATCH) $(wildcard $(R13_TB_PATCH))
R13_BEFORE_SRC = $(R13_BUILD)/before
R13_BEFORE_DONE = $(R13_BEFORE_SRC)/patched
R13_SOURCE_INPUTS = $(call content,$(R13_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv tb/unit/*.f))

# The make of a copy names its folder on the command line, and there release 1.1's rule alone makes it.
ifneq ($(origin ECO_SRC),command line)
$(R13_SOURCES_DONE): $(R13_SOURCE_INPUTS)
	$(MAKE) ECO_SRC=$(R13_SRC) ECO_PATCHES="$(R13_PATCHES)" $@

$(R13_BEFORE_DONE): $(R13_SOURCE_INPUTS)
	$(MAKE) ECO_SRC=$(R13_BEFORE_SRC) ECO_PATCHES="$(R13_BEFORE_PATCHES)" $@
endif

sources-1-3: $(R13_SOURCES_DONE) $(R13_BEFORE_DONE)
.PHONY: sources-1-3

# Settings of the ECO
# The rules follow the top's settings of the make that runs them. Release 1.1's top starts from its ECO's
# final layout, and the grade's make (make grade-1-3-TARGET) points them at the grade's signed-off top. The
# scripts and settings of synthesis are those of the top's release, so that registers keep their names.
R13_TOP_BUILD ?= build/bevel_mc_1_3
R13_TOP_RTL = $(addprefix $(R13_SRC)/rtl/,$(notdir $(TOP_RTL)))
R13_OLD_SYNTH ?= $(ECO_SYNTH)
R13_START_DB ?= $(ECO_FINAL)
R13_START_DEF ?= $(ECO_FINAL_DEF)
R13_START_CHAINS ?= $(ECO_BUILD)/scan_chains.txt
R13_START_DONE ?= $(ECO_FINAL)
R13_NAME_PREFIX = eco13
R13_THREADS = 8
R13_SYNTH = $(R13_TOP_BUILD)/synth.v
R13_PATCH_LISTS = $(R13_TOP_BUILD)/cones.tcl
R13_FINAL = $(R13_TOP_BUILD)/final.odb
R13_FINAL_DEF = $(R13_TOP_BUILD)/final.def
R13_GDS = $(R13_TOP_BUILD)/final.gds
R13_START_COPY = $(R13_TOP_BUILD)/start.def

R13_GRADE_BUILD = build/bevel_mc_1200_1_3
R13_GRADE_SETTINGS = R13_TOP_BUILD=$(R13_GRADE_BUILD) R13_OLD_SYNTH=$(GRADE_TOP_BUILD)/synth.v \
	R13_START_DB=$(GRADE_TOP_BUILD)/final.odb R13_START_DEF=$(GRADE_TOP_BUILD)/final.def \
	R13_START_CHAINS=$(GRADE_TOP_BUILD)/scan_chains.txt R13_START_DONE=$(GRADE_TOP_BUILD)/eco.done

ifneq ($(origin ECO_SRC),command line)
$(R13_TOP_RTL): $(R13_SOURCES_DONE) ;
endif

# Cones of the changed registers and partition pins
$(R13_PATCH_LISTS): $(call content,flow/bevel_mc_1_3/cones.py flow/bevel_mc_eco/cones.py) $(R13_SYNTH) $(R13_OLD_SYNTH)
	python3 flow/bevel_mc_1_3/cones.py $(addprefix --lib ,$(TOP_SLOW_LIBS) $(TOP_PIPE_LIB)) --prefix $(R13_NAME_PREFIX) \
	    --old $(R13_OLD_SYNTH) --new $(R13_SYNTH) --patch $@ --report $(R13_TOP_BUILD)/cones.txt

# GDS of the ECO, merged as the release's
$(R13_GDS): $(call content,flow/bevel_mc/merge_gds.py) $(R13_FINAL_DEF) $(TOP_PIPE_GDS)
	$(PYTHON_EXE) flow/bevel_mc/merge_gds.py --def $(R13_FINAL_DEF) --tech $(ASAP7)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ASAP7_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PIPE_LEF)) \
	    $(addprefix --gds ,$(foreach vt,$(PIPE_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PIPE_GDS)) \
	    --out $@

r13-synth: $(R13_SYNTH)
r13-cones: $(R13_PATCH_LISTS)
r13-layout: $(R13_FINAL_DEF)
r13-gds: $(R13_GDS)
.PHONY: r13-synth r13-cones r13-layout r13-gds

# Any target above, made for the grade's top
# Synthesis needs only the grade's partition, as for the grade's own top synthesis.
grade-1-3-%: $(ECO_SOURCES_DONE) $(GRADE_PIPE_REFERENCE) $(GRADE_TOP_REFERENCE) $(R13_SOURCES_DONE)
	$(MAKE) $(GRADE_SETTINGS) $(R13_GRADE_SETTINGS) $*

grade-1-3-r13-synth: $(ECO_SOURCES_DONE) $(GRADE_PIPE_REFERENCE) $(R13_SOURCES_DONE)
	$(MAKE) $(GRADE_SETTINGS) $(R13_GRADE_SETTINGS) r13-synth

# Crossing and port benches of release 1.3
# The benches of releases 1.1 and 1.2 run again, with their bad inputs, in a make of their own on the copy of
# release 1.3's sources, at release 1.1's clocks and at the grade's.
R13_BENCH_MAKE = $(MAKE) ECO_SRC=$(R13_SRC) ECO_PATCHES="$(R13_PATCHES)"
R13_CHECKS_BUILD = build/checks_1_3
R13_GRADE_CHECKS_BUILD = build/checks_1200_1_3

benches-1-3: $(R13_SOURCES_DONE)
	status=0; \
	$(R13_BENCH_MAKE) ECO_BENCH_RELEASE="release 1.3" CHECKS_BUILD=$(R13_CHECKS_BUILD) -k \
	    handshake-bench-eco handshake-bench-short-eco port-bench-eco || status=1; \
	$(R13_BENCH_MAKE) GRADE_BENCH_RELEASE="release 1.3 of the grade" CHECKS_BUILD=$(R13_GRADE_CHECKS_BUILD) -k \
	    handshake-bench-1200 handshake-bench-short-1200 port-bench-1200 port-bench-fault-1200 || status=1; \
	exit $$status
.PHONY: benches-1-3

# Picture of the patch: cells added and removed over the kept layout around them
$(R13_TOP_BUILD)/eco.png: $(call content,flow/bevel_mc_eco/image.py) $(R13_FINAL_DEF)
	$(PYTHON_EXE) flow/bevel_mc_eco/image.py --start $(R13_START_COPY) --final $(R13_FINAL_DEF) \
	    $(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_PIPE_LEF)) --width 1200 --out $@

r13-image: $(R13_TOP_BUILD)/eco.png
.PHONY: r13-image

# Own checks of release 1.3
# The checks of release 1.0 run again with their inputs and folders pointed at each new top and its sign-off
# run, the grade's with the grade's settings and partition. The floorplan check reads the final layouts,
# and the grade's also holds its top to release 1.0's die, signal pins, blocks and committed pin order.
R13_SIGNOFF_OUT = build/signoff/bevel_mc_1_3
R13_GRADE_SIGNOFF_OUT = build/signoff/bevel_mc_1200_1_3

# r13_check_settings: build folder of the top, sign-off folder, check folder, flat timing folder
r13_check_settings = CHECKS_BUILD=$(3) FLAT_BUILD=$(4) \
	SCAN_SHIFT_TOP_NETLIST=$(1)/final.v SCAN_SHIFT_TOP_CHAINS=$(1)/scan_chains.txt \
	FOUR_STATE_TOP_NETLIST=$(1)/synth.v SLVT_TOP_DEF=$(1)/final.def \
	FLAT_TOP_NETLIST=$(2)/layout/final.v FLAT_TOP_PARASITICS=$(2)/parasitics

# The checks of each top come in two sets: those that read the top's sign-off run (with flat timing), and the
# equivalence jobs, which read only the layout and so can run before the top's run. The jobs of one top run one
# at a time, since they share a folder, and each set runs even when the other fails.
R13_TOP_CHECKS = scan-shift-top four-state-top slvt-top flat-timing
R13_EQUIVALENCE_CHECKS = r13-equivalence-final r13-steps-equivalence r13-steps-equivalence-fault
R13_SETTINGS_1_1 = $(call r13_check_settings,$(R13_BUILD),$(R13_SIGNOFF_OUT),$(R13_CHECKS_BUILD),build/flat_1_3)
R13_SETTINGS_1200 = $(GRADE_CHECK_SETTINGS) \
	$(call r13_check_settings,$(R13_GRADE_BUILD),$(R13_GRADE_SIGNOFF_OUT),$(R13_GRADE_CHECKS_BUILD),build/flat_1200_1_3)

signoff-1-3-checks:
	status=0; \
	$(MAKE) signoff-1-3-top-checks || status=1; \
	$(MAKE) signoff-1-3-equivalence || status=1; \
	exit $$status

signoff-1-3-top-checks:
	$(MAKE) $(R13_SETTINGS_1_1) $(R13_TOP_CHECKS) check-floorplan-1-3

signoff-1-3-equivalence:
	status=0; \
	$(foreach check,$(R13_EQUIVALENCE_CHECKS),$(MAKE) $(check) || status=1;) \
	exit $$status

signoff-grade-1-3-checks:
	status=0; \
	$(MAKE) signoff-grade-1-3-top-checks || status=1; \
	$(MAKE) signoff-grade-1-3-equivalence || status=1; \
	exit $$status

signoff-grade-1-3-top-checks:
	$(MAKE) $(R13_SETTINGS_1200) $(R13_TOP_CHECKS) check-floorplan-1200-1-3

signoff-grade-1-3-equivalence:
	status=0; \
	$(foreach check,$(R13_EQUIVALENCE_CHECKS),$(MAKE) grade-1-3-$(check) || status=1;) \
	exit $$status

check-floorplan-1-3: $(R13_FINAL_DEF)
	python3 tests/check_floorplan.py top $(R13_FINAL_DEF) $(FLOORPLAN_CHECK_TOP)

check-floorplan-1200-1-3: TOP_STAGE_DIR = $(call grade_setting,TOP_STAGE_DIR)
check-floorplan-1200-1-3: TOP_SIGNOFF_CONFIG = signoff/bevel_mc_1200_1_3.toml
check-floorplan-1200-1-3: TOP_PIPE_LEF = $(GRADE_FLOORPLAN_PIPE_LEF)
check-floorplan-1200-1-3: $(R13_GRADE_BUILD)/final.def $(GRADE_FLOORPLAN_PIPE_LEF)
	python3 tests/check_floorplan.py top $(R13_GRADE_BUILD)/final.def $(GRADE_FLOORPLAN_TOP)

.PHONY: signoff-1-3-checks signoff-grade-1-3-checks check-floorplan-1-3 check-floorplan-1200-1-3 \
	signoff-1-3-top-checks signoff-1-3-equivalence signoff-grade-1-3-top-checks signoff-grade-1-3-equivalence

# New tests of release 1.3
# Each new test of the top testbench runs in the lines that the sign-off bench list runs, and must end in
# BENCH PASS on release 1.3's sources and in BENCH FAIL with its own messages on release 1.1's sources with
# the new testbench. The new assertion of the crossing must fail some seed of the crossing and port benches
# on release 1.1's sources, and both benches pass on release 1.3's in benches-1-3.
R13_TESTS_BUILD = $(R13_CHECKS_BUILD)/tests
R13_LINE_FABRIC = +test=fabric_reset,fabric_release +seed=5 +period_ns=1.5
R13_LINE_DISABLE = +test=reconfig,disable_drain +seed=6
R13_FAIL_FABRIC = fabric_release: read of STATUS, synchronizer late: OKAY with 00000000;fabric_release: held write of PIC_SIZE, synchronizer late answered OKAY
R13_FAIL_DISABLE = STATUS.IDLE read 1 with;PIC_SIZE write taken with

# r13_expect: log, expected verdict, messages separated by ;
define r13_expect
	@grep '^BENCH ' $(1) | tail -1 | grep -qx 'BENCH $(2)' || { echo "tests: FAIL, the verdict of $(1) is not BENCH $(2)"; \
	    tail -3 $(1); exit 1; }
	@echo '$(3)' | tr ';' '\n' | while read -r message; do [ -z "$$message" ] && continue; \
	    grep -qF "$$message" $(1) || { echo "tests: FAIL, $(1) lacks '$$message'"; exit 1; }; done
	@echo "tests: $(notdir $(1)) ended in BENCH $(2)$(if $(3), with each expected message)"
endef

tests-1-3: $(R13_SOURCES_DONE) $(R13_BEFORE_DONE)
	@mkdir -p $(R13_TESTS_BUILD)
	@echo "tests: the new top tests on release 1.3's sources and on release 1.1's with the new testbench"
	@$(call r13_top_bench,$(R13_SRC),$(R13_LINE_FABRIC),$(R13_TESTS_BUILD)/fabric_1_3.log)
	$(call r13_expect,$(R13_TESTS_BUILD)/fabric_1_3.log,PASS,)
	@$(call r13_top_bench,$(R13_SRC),$(R13_LINE_DISABLE),$(R13_TESTS_BUILD)/disable_1_3.log)
	$(call r13_expect,$(R13_TESTS_BUILD)/disable_1_3.log,PASS,)
	@$(call r13_top_bench,$(R13_BEFORE_SRC),$(R13_LINE_FABRIC),$(R13_TESTS_BUILD)/fabric_1_1.log)
	$(call r13_expect,$(R13_TESTS_BUILD)/fabric_1_1.log,FAIL,$(R13_FAIL_FABRIC))
	@$(call r13_top_bench,$(R13_BEFORE_SRC),$(R13_LINE_DISABLE),$(R13_TESTS_BUILD)/disable_1_1.log)
	$(call r13_expect,$(R13_TESTS_BUILD)/disable_1_1.log,FAIL,$(R13_FAIL_DISABLE))
	@echo "tests: the crossing's error flag assertion on release 1.1's sources"
	@sed 's#^#$(R13_BEFORE_SRC)/#' $(R13_BEFORE_SRC)/tb/unit/mc_handshake.f > $(R13_TESTS_BUILD)/handshake_1_1.f
	@seed=$$($(call bench_until_message,$(R13_TESTS_BUILD)/handshake_1_1.f,mc_handshake_tb,$(R13_TESTS_BUILD)/handshake_1_1,FAIL response_error changed)); \
	if [ -z "$$seed" ]; then echo "tests: FAIL, no seed of the crossing bench failed the error flag assertion"; exit 1; fi; \
	echo "tests: the crossing bench failed seed $$seed on release 1.1 with the error flag assertion, as it must"
	@{ echo '$(call bench_define,RELEASE_1_1)'; sed 's#^#$(R13_BEFORE_SRC)/#' $(R13_BEFORE_SRC)/tb/unit/mc_register_port.f; } \
	    > $(R13_TESTS_BUILD)/port_1_1.f
	@seed=$$($(call bench_until_message,$(R13_TESTS_BUILD)/port_1_1.f,mc_register_port_tb,$(R13_TESTS_BUILD)/port_1_1,FAIL error flag without an acknowledge:)); \
	if [ -z "$$seed" ]; then echo "tests: FAIL, no seed of the port bench failed the error flag assertion"; exit 1; fi; \
	echo "tests: the port bench failed seed $$seed on release 1.1 with the error flag assertion, as it must"
	@echo "tests: PASS, each new test fails on release 1.1 and passes on release 1.3"
.PHONY: tests-1-3
