# Simulator command of the unit tests

RUN_FADD_CHECK = SIMULATOR="poppy sim --threads 1" $(PYTHON) tests/fadd/run_fadd.py --build build/fadd

# Fail early on a missing tool
TOOLS_NEEDED = signoff gatesyn laypnr poppy eqcheck verilator openroad sta python3
.PHONY: tools-check
tools-check:
	@for tool in $(TOOLS_NEEDED); do \
	  command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; done
	@echo "tools: all present"
