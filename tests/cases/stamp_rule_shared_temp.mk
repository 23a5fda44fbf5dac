# Bad input of tests/stamps/stamp_race.sh: the stamp rule before release 1.2's release run, whose makes side by
# side share one temporary file a stamp
STAMPS := build/stamps

$(STAMPS)/%.sum: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:
.PHONY: FORCE
