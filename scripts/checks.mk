# Project checks beside sign-off
# Included from the root Makefile. Each target fails when its check misses a
# target or cannot run, a missing layout or report included.

SCU_ROOT ?= $(CURDIR)
PYTHON ?= python3
CHECKS_FLOW ?= $(SCU_ROOT)/build/flow
ifndef SIMULATE_CMD
include $(SCU_ROOT)/tools/tools.mk
endif

.PHONY: check-floorplan-engine check-floorplan-top check-slvt-engine check-slvt-top \
    check-slack-engine check-slack-top xcheck-engine xcheck-top selftest-checks

# floorplan and scan targets of the placed design and its settings
check-floorplan-engine:
	$(PYTHON) scripts/check_floorplan.py scu_engine --def $(CHECKS_FLOW)/scu_engine/placed.def \
	    --config flow/scu_engine/config.mk

check-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py scu --def $(CHECKS_FLOW)/scu/placed.def --config flow/scu/config.mk

# SLVT share of the placed cells
check-slvt-engine:
	$(PYTHON) scripts/check_slvt.py scu_engine $(CHECKS_FLOW)/scu_engine/placed.def

check-slvt-top:
	$(PYTHON) scripts/check_slvt.py scu $(CHECKS_FLOW)/scu/placed.def

# placed setup slack against signoff/pending, and unconstrained endpoints
check-slack-engine:
	$(PYTHON) scripts/check_slack.py scu_engine --stage 3_place --build $(CHECKS_FLOW)

check-slack-top:
	$(PYTHON) scripts/check_slack.py scu --stage 3_place --build $(CHECKS_FLOW)

# four-state reset check of the RTL
xcheck-engine:
	SIMULATE_CMD="$(SIMULATE_CMD)" $(PYTHON) scripts/reset_xcheck scu_engine

xcheck-top:
	SIMULATE_CMD="$(SIMULATE_CMD)" $(PYTHON) scripts/reset_xcheck scu

# each check on its bad inputs, which it must fail
selftest-checks:
	SIMULATE_CMD="$(SIMULATE_CMD)" $(PYTHON) scripts/checks_selftest.py
