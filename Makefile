# Angara-SCU build and checks

SHELL := /bin/bash
SCU_ROOT := $(CURDIR)
PYTHON ?= python3
LANES ?= 6
.DEFAULT_GOAL := help

include flow/flow.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/pll.mk

CHECKS = build/checks

.PHONY: all model cases check-cases function-engine function-top mutants-engine mutants-top ci help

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
	signoff run signoff/scu_engine.toml --only mutants --out $(CHECKS)/mutants-engine

mutants-top:
	signoff run signoff/scu.toml --only mutants --out $(CHECKS)/mutants-top

ci: model check-cases function-engine function-top
