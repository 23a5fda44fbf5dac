# bevel_mc_eco: release 1.1, an ECO on the routed top of release 1.0

ECO_BUILD = build/bevel_mc_eco
ECO_SRC = $(ECO_BUILD)/src

# Patched sources
# The RTL and testbench of release 1.0 stay as they are. Their copies under ECO_SRC take the patches of
# eco/, and every step of release 1.1 reads the copies.
ECO_RTL_PATCH = eco/rtl.patch
ECO_TB_PATCH = eco/tb.patch
ECO_SOURCES_DONE = $(ECO_SRC)/patched

# Later releases make their copies with this rule, in a make of their own that names the folder and the
# patches in the order that they apply.
ECO_PATCHES = $(ECO_RTL_PATCH) $(wildcard $(ECO_TB_PATCH))

$(ECO_SOURCES_DONE): $(call content,$(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/unit/*.sv tb/unit/*.f))
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-sources: $(ECO_SOURCES_DONE)
.PHONY: eco-sources

# Settings of the ECO
# The top's RTL list, cells and constraints, with the RTL taken from the patched copy. The partition and its
# views stay those of release 1.0.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_THREADS = 8
ECO_SYNTH = $(ECO_BUILD)/synth.v
ECO_PATCH_LISTS = $(ECO_BUILD)/cones.tcl
ECO_FINAL = $(ECO_BUILD)/final.odb
ECO_FINAL_DEF = $(ECO_BUILD)/final.def
ECO_GDS = $(ECO_BUILD)/final.gds
ECO_START_DEF = $(ECO_BUILD)/start.def

# Cones of the registers whose next state changes
# Each register's next state in the patched synthesis is compared with that of release 1.0 by random
# simulation, and the cones of the changed and the new registers are written as Tcl lists for the layout.
$(ECO_PATCH_LISTS): $(call content,flow/bevel_mc_eco/cones.py) $(ECO_SYNTH) $(TOP_SYNTH)
	python3 flow/bevel_mc_eco/cones.py $(addprefix --lib ,$(TOP_SLOW_LIBS) $(TOP_PIPE_LIB)) \
	    --old $(TOP_SYNTH) --new $(ECO_SYNTH) --patch $@ --report $(ECO_BUILD)/cones.txt

eco-cones: $(ECO_PATCH_LISTS)
.PHONY: eco-cones

# GDS of the ECO, merged as the release's
$(ECO_GDS): $(call content,flow/bevel_mc/merge_gds.py) $(ECO_FINAL_DEF) $(TOP_PIPE_GDS)
	$(PYTHON_EXE) flow/bevel_mc/merge_gds.py --def $(ECO_FINAL_DEF) --tech $(ASAP7)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(ASAP7_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_PIPE_LEF)) \
	    $(addprefix --gds ,$(foreach vt,$(PIPE_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_PIPE_GDS)) \
	    --out $@

eco-gds: $(ECO_GDS)
.PHONY: eco-gds

# Cone comparison on a bad input
# A register of release 1.0 renamed in the patched synthesis must stop the comparison.
eco-cones-fault: $(ECO_SYNTH) $(TOP_SYNTH)
	@mkdir -p $(ECO_BUILD)/cones_fault
	sed 's/\\u_ahb_slave\.write_q\$$_DFFE_PP_ /\\u_ahb_slave.write_copy$$_DFFE_PP_ /' $(ECO_SYNTH) \
	    > $(ECO_BUILD)/cones_fault/renamed.v
	@if python3 flow/bevel_mc_eco/cones.py $(addprefix --lib ,$(TOP_SLOW_LIBS) $(TOP_PIPE_LIB)) \
	    --old $(TOP_SYNTH) --new $(ECO_BUILD)/cones_fault/renamed.v --patch $(ECO_BUILD)/cones_fault/cones.tcl \
	    --report $(ECO_BUILD)/cones_fault/cones.txt > $(ECO_BUILD)/cones_fault/run.log 2>&1; then \
	    echo "Fault renamed: the comparison passed, so the check is broken"; exit 1; fi
	@grep -q "has lost register u_ahb_slave.write_q" $(ECO_BUILD)/cones_fault/run.log || { \
	    echo "Fault renamed: the comparison failed for another reason"; tail -3 $(ECO_BUILD)/cones_fault/run.log; exit 1; }
	@echo "Fault renamed: stopped as expected: `grep -m1 FAIL $(ECO_BUILD)/cones_fault/run.log`"
.PHONY: eco-cones-fault

# Picture of the patch: cells added and removed over the kept layout around them
$(ECO_BUILD)/eco.png: $(call content,flow/bevel_mc_eco/image.py) $(ECO_FINAL_DEF)
	$(PYTHON_EXE) flow/bevel_mc_eco/image.py --start $(ECO_START_DEF) --final $(ECO_FINAL_DEF) \
	    $(addprefix --lef ,$(TOP_CELL_LEFS) $(TOP_PIPE_LEF)) --width 1200 --out $@

eco-image: $(ECO_BUILD)/eco.png
.PHONY: eco-image
