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

.PHONY: check-pll-top selftest-pll check-pll-divider selftest-pll-divider

# keep-out, pin corridors and supply drop of the PLL at the top
check-pll-top:
	$(PYTHON) scripts/check_pll.py $(PLL_TOP_DEF) --lef $(PLL_ENGINE_LEF) --signoff-run $(PLL_SIGNOFF_RUN)

# the check on bad layouts and voltage files, which it must fail
selftest-pll:
	$(PYTHON) scripts/check_pll_selftest.py

# highest PLL divider of each speed grade, in simulation of the PLL control
PLL_DIVIDER_SOURCES = rtl/common/sync_2ff.sv rtl/top/pll_control.sv tests/pll_divider/pll_divider_tb.sv
pll_divider = $(SIMULATE_CMD) --top pll_divider_tb $(1) $(PLL_DIVIDER_SOURCES) +div_max=$(2)
check-pll-divider:
	$(call pll_divider,,47)
	$(call pll_divider,-D SCU_PLL_DIV_MAX=52,52)

# the test on the 1.175 GHz control, which must refuse 52
selftest-pll-divider:
	@if $(call pll_divider,,52) > $(SCU_ROOT)/build/pll_divider_selftest.log 2>&1; then \
	    echo "selftest-pll-divider: the 1.175 GHz control took divider 52"; exit 1; fi
	@grep "PLL_DIV 52 answered" $(SCU_ROOT)/build/pll_divider_selftest.log
	@echo "selftest-pll-divider: the test fails on the 1.175 GHz control, as it must"
