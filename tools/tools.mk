# Tools that the build needs

TOOLS_NEEDED := gatesyn laypnr poppy eqcheck signoff openroad sta verilator klayout tclsh bc flock

.PHONY: tools-check

tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "tools: all found"
