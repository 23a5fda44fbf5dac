# Sign-off of release 1.0 and of its ECO, release 1.1
# The partition's layout and views come first. Its sign-off run then goes side by side with the top's layout,
# which reads only the views, and the top's final stage is followed by its hold ECO and then by the ECO of
# release 1.1. The two tops' runs come next, side by side, because their levels checks read the partition's
# run. The project's own checks read the runs' netlists and parasitics, so they follow, side by side, and
# each is run even when another fails.

PIPE_SIGNOFF_JOBS = 6
TOP_SIGNOFF_JOBS = 12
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

signoff:
	$(MAKE) pipe-gds pipe-views
	$(MAKE) -j 2 signoff-pipe-run signoff-eco-layout
	$(MAKE) -j 2 signoff-top-pair-run signoff-eco-pair-run
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-checks || status=1; \
	$(MAKE) -k -j $(SIGNOFF_CHECK_JOBS) signoff-eco-checks || status=1; \
	exit $$status
.PHONY: signoff signoff-pipe signoff-pipe-run signoff-top signoff-top-layout signoff-checks signoff-eco-layout \
	signoff-eco signoff-top-pair-run signoff-eco-pair-run signoff-eco-checks check-floorplan-eco
