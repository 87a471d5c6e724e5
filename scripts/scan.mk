# Scan shift simulation
# Included from the root Makefile. Each target fails when a chain does not
# flush or when the check cannot run, a missing netlist included.

SCU_ROOT ?= $(CURDIR)
PYTHON ?= python3
SCAN_FLOW ?= $(SCU_ROOT)/build/flow
SCAN_OUT ?= $(SCU_ROOT)/build/scansim
ifndef SIMULATE_CMD
include $(SCU_ROOT)/tools/tools.mk
endif

scan_shift = SIMULATE_CMD="$(SIMULATE_CMD)" LAYOUT_EXE="$(LAYOUT_EXE)" \
    $(PYTHON) $(SCU_ROOT)/scripts/scan_shift

.PHONY: scan-shift-engine scan-shift-top selftest-scan

# every chain of the final netlist, else of the placed one
scan-shift-engine:
	$(scan_shift) scu_engine --flow $(SCAN_FLOW) --out $(SCAN_OUT)/scu_engine

# the top with the engine's own netlist in each engine instance
scan-shift-top:
	$(scan_shift) scu --flow $(SCAN_FLOW) --out $(SCAN_OUT)/scu

# the engine netlist with one chain broken must fail
selftest-scan:
	$(scan_shift) selftest --flow $(SCAN_FLOW) --out $(SCAN_OUT)/selftest
