# Angara-SCU build and checks

SHELL := /bin/bash
SCU_ROOT := $(CURDIR)
PYTHON ?= python3
LANES ?= 6
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/equivalence.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/pll.mk
include scripts/flat.mk

CHECKS = build/checks

.PHONY: all model cases check-cases function-engine function-top mutants-engine mutants-top ci help \
    ci-function ci-engine ci-top layout-engine layout-top \
    coverage-engine coverage-top flat-timing-ci check-pll-top-routed

all: place-engine place-top

help:
	@echo "make model            reference model self-test"
	@echo "make cases            regenerate tests/cases from the model"
	@echo "make check-cases      regenerate the cases into build/ and compare with tests/cases"
	@echo "make function-engine  lock, design and bench checks of scu_engine"
	@echo "make function-top     lock, design and bench checks of scu"
	@echo "make ci               everything CI runs"
	@echo "make handoff          hand-off views of both levels and the PLL in build/handoff"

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

ci-function: model check-cases selftest-checks selftest-pll function-engine function-top coverage-engine coverage-top \
    mutants-engine mutants-top

ci-engine: final-engine early-engine check-floorplan-engine check-slvt-engine timing-engine-place check-slack-engine \
    xcheck-engine scan-shift-engine selftest-scan equivalence-engine equivalence-engine-routed layout-engine

ci-top: final-top early-top check-floorplan-top check-slvt-top timing-top-place check-slack-top xcheck-top scan-shift-top \
    spine-cuts-top equivalence-top-routed layout-top flat-timing-ci check-pll-top-routed

# layout checks of the routed levels under the sign-off command
layout-engine: final-engine
	signoff run signoff/scu_engine.toml --only placement,macros,grid,routing,slack,constrained,exceptions -j 4 \
	    --out $(CHECKS)/layout-engine

layout-top: final-top final-engine
	signoff run signoff/scu.toml --only placement,macros,grid,routing,slack,constrained,exceptions,power,ir -j 4 \
	    --out $(CHECKS)/layout-top

# coverage of the benches, from the RTL freeze on
coverage-engine:
	signoff run signoff/scu_engine.toml --only coverage --out $(CHECKS)/coverage-engine

coverage-top:
	signoff run signoff/scu.toml --only coverage --out $(CHECKS)/coverage-top

# flat timing on the netlists and parasitics of the layout runs above
flat-timing-ci: layout-top layout-engine
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(CHECKS)/layout-top FLAT_ENGINE_RUN=$(CHECKS)/layout-engine \
	    FLAT_OUT=$(CHECKS)/flat

# PLL keep-out over the routed top's cells and wires, and the drop at its
# supply pins from the top's layout run
check-pll-top-routed: layout-top
	$(PYTHON) scripts/check_pll.py $(CHECKS_FLOW)/scu/final.def --lef $(PLL_ENGINE_LEF) --signoff-run $(CHECKS)/layout-top
