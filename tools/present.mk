# Presence of the design tools

DESIGN_TOOLS := signoff $(SYNTHESIS) $(LAYOUT) $(SIMULATOR) $(EQUIVALENCE) openroad verilator

tools-present:
	@for tool in $(DESIGN_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "tools: FAIL, $$tool is not installed on this machine"; exit 1; }; \
	done
	@echo "tools: $(DESIGN_TOOLS) found"
.PHONY: tools-present
