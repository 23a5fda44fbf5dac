# Sign-off of release 1.0, of its ECO release 1.1, of the grade's release 1.2 and of release 1.3
# The partition's layout and views come first. Its sign-off run then goes side by side with the top's layout,
# which reads only the views, and the top's final stage is followed by its hold ECO and then by the ECO of
# release 1.1. The two tops' runs come next, side by side, because their levels checks read the partition's
# run. The project's own checks read the runs' netlists and parasitics, so they follow, side by side, and
# each is run even when another fails.

PIPE_SIGNOFF_JOBS = 6
TOP_SIGNOFF_JOBS = 14
SIGNOFF_CHECK_JOBS = 3

# Jobs of each top's run while the two run side by side
# The deck check takes most of a top's run and keeps one job busy for each window, so two runs of 7 jobs
# share the cores about evenly. Each run holds up to about 20 GB, so nothing else runs beside the pair.
SIGNOFF_PAIR_JOBS = 7

# SIGNOFF_RECORD=--record writes every run's figures to runs/signoff.csv, for a run of a changed layout
# whose figures are to become the record, and ECO_SIGNOFF_RECORD=--record only the ECO's. Without them, the
# record check holds each run to the last record.
SIGNOFF_RECORD =
ECO_SIGNOFF_RECORD = $(SIGNOFF_RECORD)

signoff-pipe-run:
	signoff run signoff/mc_pipe.toml -j $(PIPE_SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top-layout:
	$(MAKE) top-final
	$(MAKE) top-eco

signoff-pipe:
	$(MAKE) pipe-gds pipe-views
	$(MAKE) signoff-pipe-run

signoff-top: signoff-top-layout
	signoff run signoff/bevel_mc.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-checks: scan-shift-pipe scan-shift-top four-state-pipe four-state-top slvt-pipe slvt-top \
	check-floorplan handshake-bench handshake-bench-short flat-timing

# Release 1.1: the ECO on the top's final layout, its run, and the own checks on the ECO'd top
signoff-eco-layout: signoff-top-layout
	$(MAKE) eco-layout eco-gds

signoff-eco: signoff-eco-layout
	signoff run signoff/bevel_mc_eco.toml -j $(TOP_SIGNOFF_JOBS) $(ECO_SIGNOFF_RECORD)

signoff-top-pair-run:
	signoff run signoff/bevel_mc.toml -j $(SIGNOFF_PAIR_JOBS) $(SIGNOFF_RECORD)

signoff-eco-pair-run:
	signoff run signoff/bevel_mc_eco.toml -j $(SIGNOFF_PAIR_JOBS) $(ECO_SIGNOFF_RECORD)

# The checks of release 1.0 run again with their inputs and folders pointed at the ECO's files and run, and
# the crossing and port benches run on the patched RTL.
ECO_CHECKS_BUILD = build/checks_eco
ECO_SIGNOFF_OUT = build/signoff/bevel_mc_eco
ECO_CHECK_SETTINGS = CHECKS_BUILD=$(ECO_CHECKS_BUILD) FLAT_BUILD=build/flat_eco \
	SCAN_SHIFT_TOP_NETLIST=$(ECO_BUILD)/final.v SCAN_SHIFT_TOP_CHAINS=$(ECO_BUILD)/scan_chains.txt \
	FOUR_STATE_TOP_NETLIST=$(ECO_SYNTH) SLVT_TOP_DEF=$(ECO_FINAL_DEF) \
	FLAT_TOP_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v FLAT_TOP_PARASITICS=$(ECO_SIGNOFF_OUT)/parasitics

# The two sets of checks run one after the other, because each flat timing run holds about 15 GB.
signoff-eco-checks:
	$(MAKE) $(ECO_CHECK_SETTINGS) scan-shift-top four-state-top slvt-top \
	    check-floorplan-eco flat-timing eco-equivalence-final handshake-bench-eco handshake-bench-short-eco \
	    port-bench-eco

# Floorplan targets of the ECO'd top, on its final layout
check-floorplan-eco: $(ECO_FINAL_DEF)
	python3 tests/check_floorplan.py top $(ECO_FINAL_DEF) $(FLOORPLAN_CHECK_TOP)

# Release 1.2: the own checks on the 1200 MHz grade
# The checks of release 1.0 run again with their inputs and folders pointed at the grade's layouts and sign-off
# runs, and flat timing reads the grade's constraints, which take the period from the grade's clock. The
# crossing and port benches run from their copies at the grade's clocks.
GRADE_CHECKS_BUILD = build/checks_1200
GRADE_FLAT_BUILD = build/flat_1200
GRADE_PIPE_SIGNOFF_OUT = build/signoff/mc_pipe_1200
GRADE_TOP_SIGNOFF_OUT = build/signoff/bevel_mc_1200
GRADE_CHECK_SETTINGS = CHECKS_BUILD=$(GRADE_CHECKS_BUILD) CHECKS_PIPE_BUILD=$(GRADE_PIPE_BUILD) \
	SCAN_SHIFT_TOP_NETLIST=$(GRADE_TOP_BUILD)/final.v SCAN_SHIFT_TOP_CHAINS=$(GRADE_TOP_BUILD)/scan_chains.txt \
	FOUR_STATE_TOP_NETLIST=$(GRADE_TOP_BUILD)/synth.v SLVT_TOP_DEF=$(GRADE_TOP_BUILD)/final.def \
	FLAT_BUILD=$(GRADE_FLAT_BUILD) FLAT_SDC=flow/flat/func_1200.sdc \
	FLAT_PIPE_NETLIST=$(GRADE_PIPE_SIGNOFF_OUT)/layout/final.v FLAT_PIPE_PARASITICS=$(GRADE_PIPE_SIGNOFF_OUT)/parasitics \
	FLAT_TOP_NETLIST=$(GRADE_TOP_SIGNOFF_OUT)/layout/final.v FLAT_TOP_PARASITICS=$(GRADE_TOP_SIGNOFF_OUT)/parasitics

signoff-grade-checks:
	$(MAKE) $(GRADE_CHECK_SETTINGS) scan-shift-pipe scan-shift-top four-state-pipe four-state-top slvt-pipe slvt-top \
	    check-floorplan-1200 flat-timing handshake-bench-1200 handshake-bench-short-1200 port-bench-1200

# Floorplan targets of the grade on its placed layouts
# Both levels must also keep release 1.0's die, signal pins, blocks and committed pin orders, and the partition
# its utilization of 53 +- 3%. The check reads the stage scripts and limits that the grade's build reads, and
# its bad inputs are made from the grade's partition.
GRADE_FLOORPLAN_PIPE_DEF = $(GRADE_PIPE_BUILD)/7_place.def
GRADE_FLOORPLAN_TOP_DEF = $(GRADE_TOP_BUILD)/place.def
GRADE_FLOORPLAN_PIPE_LEF = $(GRADE_PIPE_BUILD)/views/mc_pipe.lef
GRADE_FLOORPLAN_PIPE = $(FLOORPLAN_CHECK_PIPE) --utilization 53 --utilization-tolerance 3 \
	--reference-def build/mc_pipe/7_place.def --pin-order doc/pin_order/mc_pipe.pin_order
GRADE_FLOORPLAN_TOP = $(FLOORPLAN_CHECK_TOP) \
	--reference-def build/bevel_mc/place.def --pin-order doc/pin_order/bevel_mc.pin_order
GRADE_FLOORPLAN_CASES = $(addprefix tests/cases/,pin_moved_one_track swapped_pins wider_outline utilization_over_band)

# grade_setting: variable; the value that the grade's build gives it
grade_setting = $(patsubst $(1)=%,%,$(filter $(1)=%,$(GRADE_SETTINGS)))

check-floorplan-1200: PIPE_STAGE_DIR = $(call grade_setting,PIPE_STAGE_DIR)
check-floorplan-1200: TOP_STAGE_DIR = $(call grade_setting,TOP_STAGE_DIR)
check-floorplan-1200: PIPE_SIGNOFF_CONFIG = $(call grade_setting,PIPE_SIGNOFF_CONFIG)
check-floorplan-1200: TOP_SIGNOFF_CONFIG = $(call grade_setting,TOP_SIGNOFF_CONFIG)
check-floorplan-1200: TOP_PIPE_LEF = $(GRADE_FLOORPLAN_PIPE_LEF)
check-floorplan-1200: $(GRADE_FLOORPLAN_PIPE_DEF) $(GRADE_FLOORPLAN_TOP_DEF) $(GRADE_FLOORPLAN_PIPE_LEF)
	python3 tests/check_floorplan.py pipe $(GRADE_FLOORPLAN_PIPE_DEF) $(GRADE_FLOORPLAN_PIPE)
	python3 tests/check_floorplan.py top $(GRADE_FLOORPLAN_TOP_DEF) $(GRADE_FLOORPLAN_TOP)
	tests/check_floorplan_cases.sh pipe $(GRADE_FLOORPLAN_PIPE_DEF) $(GRADE_CHECKS_BUILD)/floorplan_cases \
	    "$(GRADE_FLOORPLAN_CASES)" $(GRADE_FLOORPLAN_PIPE)

# Release 1.2: the grade's layouts, its partition's run beside the top's hold ECO, and then the top's run alone
# The layouts of the grade hold little memory and run beside the own checks of releases 1.0 and 1.1. The top's
# run holds about 20 GB, so it runs after those checks and alone. GRADE_SIGNOFF_RECORD=--record writes the grade's
# figures to runs/signoff.csv.
GRADE_SIGNOFF_RECORD = $(SIGNOFF_RECORD)

signoff-grade-layout:
	$(MAKE) grade-pipe-gds grade-pipe-views
	$(MAKE) grade-top-final

signoff-grade-pipe-run:
	signoff run signoff/mc_pipe_1200.toml -j $(PIPE_SIGNOFF_JOBS) $(GRADE_SIGNOFF_RECORD)

signoff-grade-top-eco:
	$(MAKE) grade-top-eco

signoff-grade-top-run:
	signoff run signoff/bevel_mc_1200.toml -j $(TOP_SIGNOFF_JOBS) $(GRADE_SIGNOFF_RECORD)

signoff-release-checks:
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-checks || status=1; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-eco-checks || status=1; \
	exit $$status

# Release 1.3: the ECOs of both tops, made while the grade's top is signed off, then both runs side by side
# and the own checks of both. R13_SIGNOFF_RECORD=--record writes release 1.3's figures to runs/signoff.csv.
R13_SIGNOFF_RECORD = $(SIGNOFF_RECORD)

signoff-1-3-layout:
	$(MAKE) r13-layout r13-gds
	$(MAKE) grade-1-3-r13-layout grade-1-3-r13-gds

signoff-1-3-pair-run:
	signoff run signoff/bevel_mc_1_3.toml -j $(SIGNOFF_PAIR_JOBS) $(R13_SIGNOFF_RECORD)

signoff-grade-1-3-pair-run:
	signoff run signoff/bevel_mc_1200_1_3.toml -j $(SIGNOFF_PAIR_JOBS) $(R13_SIGNOFF_RECORD)

# The grade's run of release 1.3 starts SIGNOFF_PAIR_STAGGER seconds after release 1.3's other run. Started
# together, the two runs meet their peaks together in their first half hour: each run's own process holds
# about 10 GB, beside equivalence proofs and routing checks of up to 6 GB each. In the call at commit cb79b4d
# the pair filled the machine's 47 GB six minutes in, and the kernel ended the run of bevel_mc_1_3. Run
# again 35 minutes later, when the grade's run was in its deck check, it held at most 40 GB beside it.
SIGNOFF_PAIR_STAGGER = 1800

signoff-grade-1-3-pair-run-later:
	sleep $(SIGNOFF_PAIR_STAGGER)
	$(MAKE) signoff-grade-1-3-pair-run

signoff-1-3-all-checks:
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-1-3-checks tests-1-3 || status=1; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-grade-1-3-checks || status=1; \
	$(MAKE) benches-1-3 || status=1; \
	exit $$status

# Release 1.3 alone: the layouts that its two ECOs start from, the two partitions' runs that the tops' level
# checks and flat timing read, the ECOs, both tops' runs side by side and release 1.3's own checks. The runs of
# releases 1.0, 1.1 and 1.2 stay in make signoff. Each grade layout goes in a make of its own, one after the
# other, so that no two makes build one flow's files at once. The layouts and the partitions' runs go three
# side by side (6 jobs and twice 8 threads), which oversubscribes the cores by half for about an hour.
signoff-1-3-grade-pipe-layout:
	$(MAKE) grade-pipe-gds
	$(MAKE) grade-pipe-views

signoff-1-3-grade-top-layout:
	$(MAKE) grade-top-final
	$(MAKE) grade-top-eco

signoff-1-3-top-layout:
	$(MAKE) r13-layout r13-gds

signoff-1-3:
	$(MAKE) pipe-gds pipe-views eco-sources sources-1-3
	$(MAKE) -j 3 signoff-pipe-run signoff-eco-layout signoff-1-3-grade-pipe-layout
	$(MAKE) -j 3 signoff-grade-pipe-run signoff-1-3-grade-top-layout signoff-1-3-top-layout
	$(MAKE) signoff-1-3-layout
	status=0; \
	$(MAKE) -j 2 signoff-1-3-pair-run signoff-grade-1-3-pair-run-later || status=1; \
	$(MAKE) signoff-1-3-all-checks || status=1; \
	exit $$status

# make signoff: the layouts first, then the seven runs one at a time, each with the layouts, proofs and own
# checks that the runs before it allow side by side with it
# The partitions' runs come first, since each top's levels check reads its partition's run. Every step after
# the partitions' runs goes on when one fails, and the call then ends in failure.
# Memory binds the order. A top run holds up to about 28 GB in its first half hour (its own process of 9 GB, two
# proofs of about 5.5 GB and its other sessions), and about 12 GB in its deck check after that. Flat timing
# holds about 20 GB (three corners of 6.5 GB side by side). In the call at commit 1e40d2d, flat timing beside
# the first minutes of release 1.1's top run filled the machine's 47 GB, and the kernel ended that run. So no
# two top runs go side by side, and the own checks with flat timing start SIGNOFF_CHECK_DELAY seconds after the
# top run beside them.
# The cores bind the length. The deck check keeps one job busy for each window, so a top run beside little
# else takes TOP_SIGNOFF_JOBS of the 15 cores; all layouts are made beside the partitions' runs, and release
# 1.3's proofs and tests beside the first top runs, so that the later steps hold a top run and one set of
# own checks.
SIGNOFF_CHECK_DELAY = 2100

# later-TARGET: TARGET, made SIGNOFF_CHECK_DELAY seconds after the step starts
later-%:
	sleep $(SIGNOFF_CHECK_DELAY)
	$(MAKE) $*

# The grade partition's layout, then its run beside the grade top's layout and hold ECO
# The grade top's pins follow release 1.0's top, whose pins make signoff makes first, so that the make of
# release 1.0's layouts beside this one is the only make that builds them.
signoff-grade-pipe:
	$(MAKE) signoff-1-3-grade-pipe-layout
	$(MAKE) -k -j 2 signoff-grade-pipe-run signoff-1-3-grade-top-layout

# Release 1.3's two ECOs, then the proofs of the 1.1 GHz top's final netlist
signoff-1-3-layout-equivalence:
	$(MAKE) signoff-1-3-layout
	$(MAKE) signoff-1-3-equivalence

signoff-top-run:
	signoff run signoff/bevel_mc.toml -j $(TOP_SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-eco-run:
	signoff run signoff/bevel_mc_eco.toml -j $(TOP_SIGNOFF_JOBS) $(ECO_SIGNOFF_RECORD)

signoff-1-3-run:
	signoff run signoff/bevel_mc_1_3.toml -j $(TOP_SIGNOFF_JOBS) $(R13_SIGNOFF_RECORD)

signoff-grade-1-3-run:
	signoff run signoff/bevel_mc_1200_1_3.toml -j $(TOP_SIGNOFF_JOBS) $(R13_SIGNOFF_RECORD)

# Each set of own checks in a make of its own, with its jobs
signoff-checks-1-0:
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-checks

signoff-checks-1-1:
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-eco-checks

signoff-checks-1-2:
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-grade-checks

signoff-checks-1-3-top:
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-1-3-top-checks

signoff-checks-1-3-grade-top:
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-grade-1-3-top-checks

signoff:
	$(MAKE) pipe-gds pipe-views eco-sources sources-1-3 $(GRADE_TOP_REFERENCE)
	$(MAKE) -j 3 signoff-pipe-run signoff-eco-layout signoff-grade-pipe
	status=0; \
	$(MAKE) -k -j 3 signoff-top-run signoff-1-3-layout-equivalence tests-1-3 || status=1; \
	$(MAKE) -k -j 4 signoff-eco-run signoff-grade-1-3-equivalence benches-1-3 later-signoff-checks-1-0 || status=1; \
	$(MAKE) -k -j 2 signoff-grade-top-run later-signoff-checks-1-1 || status=1; \
	$(MAKE) -k -j 2 signoff-1-3-run later-signoff-checks-1-2 || status=1; \
	$(MAKE) -k -j 2 signoff-grade-1-3-run later-signoff-checks-1-3-top || status=1; \
	$(MAKE) -k signoff-checks-1-3-grade-top || status=1; \
	exit $$status
.PHONY: signoff signoff-pipe signoff-pipe-run signoff-top signoff-top-layout signoff-checks signoff-eco-layout \
	signoff-eco signoff-top-pair-run signoff-eco-pair-run signoff-eco-checks check-floorplan-eco \
	signoff-grade-checks check-floorplan-1200 signoff-grade-layout signoff-grade-pipe-run signoff-grade-top-eco \
	signoff-grade-top-run signoff-release-checks signoff-1-3-layout signoff-1-3-pair-run signoff-grade-1-3-pair-run \
	signoff-grade-1-3-pair-run-later signoff-1-3-all-checks signoff-1-3 signoff-1-3-grade-pipe-layout signoff-1-3-grade-top-layout \
	signoff-1-3-top-layout signoff-top-run signoff-eco-run signoff-1-3-run signoff-grade-1-3-run signoff-checks-1-0 \
	signoff-checks-1-1 signoff-checks-1-2 signoff-checks-1-3-top signoff-checks-1-3-grade-top signoff-grade-pipe \
	signoff-1-3-layout-equivalence
