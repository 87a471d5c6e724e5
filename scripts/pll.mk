# PLL keep-out and supply check
# Included from the root Makefile. The top's routed DEF is judged once it
# exists, else the placed one, and the drop at the PLL's supply pins comes
# from the top's sign-off run. A check that cannot run fails the target.

SCU_ROOT ?= $(CURDIR)
PYTHON ?= python3
PLL_FLOW ?= $(SCU_ROOT)/build/flow
PLL_TOP_DEF ?= $(firstword $(wildcard $(PLL_FLOW)/scu/final.def) $(PLL_FLOW)/scu/placed.def)
PLL_ENGINE_LEF ?= $(PLL_FLOW)/scu_engine/views/scu_engine.lef
PLL_SIGNOFF_RUN ?= $(SCU_ROOT)/build/signoff/scu

.PHONY: check-pll-top selftest-pll

# keep-out, pin corridors and supply drop of the PLL at the top
check-pll-top:
	$(PYTHON) scripts/check_pll.py $(PLL_TOP_DEF) --lef $(PLL_ENGINE_LEF) --signoff-run $(PLL_SIGNOFF_RUN)

# the check on bad layouts and voltage files, which it must fail
selftest-pll:
	$(PYTHON) scripts/check_pll_selftest.py
