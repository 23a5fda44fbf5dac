# bevel_mc_eco: release 1.1, an ECO on the routed top of release 1.0

ECO_BUILD = build/bevel_mc_eco
ECO_SRC = $(ECO_BUILD)/src

# Patched sources
# The RTL and testbench of release 1.0 stay as they are. Their copies under ECO_SRC take the patches of
# eco/, and every step of release 1.1 reads the copies.
ECO_RTL_PATCH = eco/rtl.patch
ECO_TB_PATCH = eco/tb.patch
ECO_SOURCES_DONE = $(ECO_SRC)/patched

$(ECO_SOURCES_DONE): $(call content,$(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH)) $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv tb/unit/*.f))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_RTL_PATCH)
	if [ -f $(ECO_TB_PATCH) ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_TB_PATCH); fi
	touch $@

eco-sources: $(ECO_SOURCES_DONE)
.PHONY: eco-sources
