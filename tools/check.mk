# the tools that the build and its checks call must be on the path

REQUIRED_TOOLS = gatesyn laypnr poppy eqcheck signoff openroad yosys verilator python3 git md5sum sha256sum

.PHONY: tools-present
tools-present:
	@missing=""; for tool in $(REQUIRED_TOOLS); do command -v $$tool > /dev/null || missing="$$missing $$tool"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi
	@gatesyn --version | head -1
	@laypnr -version | head -1
	@poppy --version | head -1
	@eqcheck --version | head -1
	@signoff --version 2>&1 | head -1
