# Sign-off of both levels
# The partition is signed off first, because the top's levels check reads its run. The top's final stage
# is followed by its hold ECO before the top's run. The project's own checks read both runs' netlists and
# parasitics, so they come last, and each is run even when another fails.

SIGNOFF_JOBS = 6

signoff-pipe:
	$(MAKE) pipe-gds pipe-views
	signoff run signoff/mc_pipe.toml -j $(SIGNOFF_JOBS)

signoff-top:
	$(MAKE) top-final
	$(MAKE) top-eco
	signoff run signoff/bevel_mc.toml -j $(SIGNOFF_JOBS)

signoff-checks: scan-shift-pipe scan-shift-top four-state-pipe four-state-top slvt-pipe slvt-top \
	check-floorplan handshake-bench flat-timing

signoff:
	$(MAKE) signoff-pipe
	$(MAKE) signoff-top
	$(MAKE) -k signoff-checks
.PHONY: signoff signoff-pipe signoff-top signoff-checks
