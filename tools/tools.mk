# Team tools: gatesyn, laypnr, poppy and eqcheck

.PHONY: tools-check

# Check that each tool is installed and print its version
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool >/dev/null 2>&1 || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version
