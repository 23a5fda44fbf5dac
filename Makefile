# Bevel-MC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# Stage inputs by content
# A stage depends on stamps of its inputs, and a stamp is rewritten only when the
# checksum of its file changes, so a touched but unchanged file redoes nothing.
# make signoff runs several makes side by side that check the same stamps, so each
# writes its checksum to a file of its own and renames it over the stamp in one step.
STAMPS := build/stamps
content = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $< > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

FORCE:
.PHONY: FORCE

include $(sort $(wildcard mk/*.mk))
include $(sort $(wildcard tools/*.mk))

help:
	@echo "make ci        checks that CI runs on every landing"
	@echo "make model     protocol models (outside CI)"
	@echo "make signoff   every level of releases 1.0, 1.1, 1.2 and 1.3 from a clean checkout to GDS, then sign-off and the own checks"
	@echo "make flat-timing   both levels timed flat at every corner (after sign-off)"
	@echo "make handoff   hand-off of both levels, of the tops of releases 1.1 and 1.3, and of the 1200 MHz grade with its release 1.3 top in build/handoff (after sign-off)"
	@echo "make pin-order     rewrite the committed pin order files from the routed layouts"
.PHONY: help
