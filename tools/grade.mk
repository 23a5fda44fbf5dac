# Commands of the layout tool for the grades

# Reference of a grade: release 1.0's outline, macro places and pin shapes, from its database after the pins
# grade_reference: database
grade_reference = mkdir -p $(@D) && REFERENCE_DB=$(1) REFERENCE=$@ \
	$(LAYOUT) -exit -no_splash -threads 1 -log $(@D)/reference.log flow/grade/write_reference.tcl

$(GRADE_PIPE_REFERENCE): $(call content,flow/grade/reference.tcl flow/grade/write_reference.tcl) $(GRADE_PIPE_REFERENCE_DB)
	$(call grade_reference,$(GRADE_PIPE_REFERENCE_DB))

$(GRADE_TOP_REFERENCE): $(call content,flow/grade/reference.tcl flow/grade/write_reference.tcl) $(GRADE_TOP_REFERENCE_DB)
	$(call grade_reference,$(GRADE_TOP_REFERENCE_DB))
