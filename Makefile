# Angara-SCU build and checks

SHELL := /bin/bash
SCU_ROOT := $(CURDIR)
PYTHON ?= python3
LANES ?= 6
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/backend.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/pll.mk
include scripts/flat.mk

CHECKS = build/checks

.PHONY: all model cases check-cases function-engine function-top mutants-engine mutants-top ci help \
    ci-function ci-engine ci-top layout-engine check-pll-top-placed

all: place-engine place-top

help:
	@echo "make model            reference model self-test"
	@echo "make cases            regenerate tests/cases from the model"
	@echo "make check-cases      regenerate the cases into build/ and compare with tests/cases"
	@echo "make function-engine  lock, design and bench checks of scu_engine"
	@echo "make function-top     lock, design and bench checks of scu"
	@echo "make ci               everything CI runs"

# reference model
model:
	$(PYTHON) model/selftest.py

cases:
	$(PYTHON) model/gen_cases.py --lanes $(LANES)

check-cases:
	rm -rf $(CHECKS)/cases
	$(PYTHON) model/gen_cases.py --lanes $(LANES) --out $(CHECKS)/cases
	diff -r $(CHECKS)/cases tests/cases

# benches under the sign-off command, each in its own folder
function-engine:
	signoff run signoff/scu_engine.toml --only lock,design,bench --out $(CHECKS)/function-engine

function-top:
	signoff run signoff/scu.toml --only lock,design,bench --out $(CHECKS)/function-top

mutants-engine:
	signoff run signoff/scu_engine.toml --only mutants -j 6 --out $(CHECKS)/mutants-engine

mutants-top:
	signoff run signoff/scu.toml --only mutants -j 6 --out $(CHECKS)/mutants-top

# Everything CI runs. A check fails CI unless signoff/pending lists its miss.
ci: ci-function ci-engine ci-top

ci-function: model check-cases selftest-checks selftest-pll function-engine function-top mutants-engine mutants-top

ci-engine: final-engine early-engine check-floorplan-engine check-slvt-engine timing-engine-place check-slack-engine \
    xcheck-engine scan-shift-engine selftest-scan equivalence-engine layout-engine

ci-top: grt-top early-top check-floorplan-top check-slvt-top timing-top-place check-slack-top xcheck-top scan-shift-top check-pll-top-placed

# layout checks of the routed engine under the sign-off command
layout-engine: final-engine
	signoff run signoff/scu_engine.toml --only placement,macros,grid,routing,slack,constrained,exceptions -j 4 \
	    --out $(CHECKS)/layout-engine

# The PLL check judges neither wires nor the drop before the top is routed and
# signed off (exit 3); any other miss fails.
check-pll-top-placed: place-top
	$(PYTHON) scripts/check_pll.py $(CHECKS_FLOW)/scu/placed.def --lef $(PLL_ENGINE_LEF) --signoff-run none; status=$$?; \
	if [ $$status -eq 3 ]; then echo "check_pll: wires and supply drop not judged, the top is not routed"; exit 0; fi; exit $$status
