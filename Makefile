# Angara-SCU build and checks

SHELL := /bin/bash
SCU_ROOT := $(CURDIR)
PYTHON ?= python3
LANES ?= 6
.DEFAULT_GOAL := help

include flow/flow.mk
include flow/backend.mk
include flow/grade.mk
include flow/handoff.mk
include scripts/equivalence.mk
include scripts/checks.mk
include scripts/scan.mk
include scripts/pll.mk
include scripts/flat.mk

CHECKS = build/checks

.PHONY: all model cases check-cases function-engine function-top mutants-engine mutants-top ci help \
    ci-function ci-engine ci-top coverage-engine coverage-top check-sources check-pll-layout signoff

all: place-engine place-top

help:
	@echo "make model            reference model self-test"
	@echo "make cases            regenerate tests/cases from the model"
	@echo "make check-cases      regenerate the cases into build/ and compare with tests/cases"
	@echo "make function-engine  lock, design and bench checks of scu_engine"
	@echo "make function-top     lock, design and bench checks of scu"
	@echo "make ci               everything CI runs"
	@echo "make handoff          hand-off views of both levels and the PLL in build/handoff"
	@echo "make signoff          whole sign-off of the engine and then the top, flat timing and the PLL check"
	@echo "                      (GRADE=1300 for the 1.3 GHz grade; the default is the 1.175 GHz grade)"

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
	signoff run signoff/scu_engine.toml --only mutants -j 4 --out $(CHECKS)/mutants-engine

mutants-top:
	signoff run signoff/scu.toml --only mutants -j 4 --out $(CHECKS)/mutants-top

# Everything CI runs. A check fails CI unless signoff/pending lists its miss.
# The sign-off runs of the routed levels (IR, power, routed timing, DRC) and
# the flat timing on them belong to make signoff, not to CI.
# The checks of the RTL run beside the layout flow, each group in order. The
# former's log is printed once both end.
ci:
	@mkdir -p $(CHECKS)
	@$(MAKE) --no-print-directory -k ci-function > $(CHECKS)/ci-function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory -k ci-engine ci-top; layout=$$?; \
	wait $$function; status=$$?; cat $(CHECKS)/ci-function.log; \
	echo "ci: checks of the RTL exit $$status, layout and its checks exit $$layout"; \
	test $$status -eq 0 -a $$layout -eq 0

ci-function: model check-cases check-sources selftest-checks selftest-pll check-pll-divider selftest-pll-divider function-engine function-top \
    coverage-engine coverage-top mutants-engine mutants-top

ci-engine: final-engine early-engine check-floorplan-engine check-slvt-engine timing-engine-place check-slack-engine \
    xcheck-engine scan-shift-engine selftest-scan equivalence-engine equivalence-engine-routed

ci-top: final-top early-top check-floorplan-top check-slvt-top timing-top-place check-slack-top xcheck-top scan-shift-top \
    spine-cuts-top equivalence-top-routed check-pll-layout

# PLL keep-out and wires of the routed top; its pin drop needs the sign-off run
# The check exits 3 when it judged all but the pin drop.
check-pll-layout: final-top
	$(PYTHON) scripts/check_pll.py $(PLL_TOP_DEF) --lef $(PLL_ENGINE_LEF) --signoff-run none; status=$$?; \
	if [ $$status -eq 3 ]; then echo "check-pll-layout: pin drop left to make signoff"; status=0; fi; exit $$status

# supply feed points of the sign-off configurations against their generator
check-sources:
	$(PYTHON) scripts/supply_sources.py top signoff/scu.common.toml --check
	$(PYTHON) scripts/supply_sources.py engine signoff/scu_engine.common.toml --check

# Whole sign-off of the grade that GRADE selects: the engine first, since
# the top reads its run, then the top, the flat timing of both runs, the
# PLL's keep-out and pin drop, and the SLVT and floorplan checks. SIGNOFF_FLAGS=--record records a clean run in
# runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
signoff: grade-layouts
	signoff run $(GRADE_ENGINE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_ENGINE_SIGNOFF_OUT)
	signoff run $(GRADE_TOP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_TOP_SIGNOFF_OUT)
	$(MAKE) --no-print-directory flat-timing FLAT_TOP_RUN=$(GRADE_TOP_SIGNOFF_OUT) FLAT_ENGINE_RUN=$(GRADE_ENGINE_SIGNOFF_OUT) \
	    FLAT_OUT=$(SCU_ROOT)/build/flat$(GRADE_SUFFIX) FLAT_ENV="$(GRADE_ENV)"
	$(MAKE) --no-print-directory check-pll-top PLL_SIGNOFF_RUN=$(GRADE_TOP_SIGNOFF_OUT) PLL_TOP_DEF=$(GRADE_TOP_DEF) \
	    PLL_ENGINE_LEF=$(GRADE_ENGINE_LEF)
	$(MAKE) --no-print-directory grade-checks

# coverage of the benches, from the RTL freeze on
coverage-engine:
	signoff run signoff/scu_engine.toml --only coverage --out $(CHECKS)/coverage-engine

coverage-top:
	signoff run signoff/scu.toml --only coverage --out $(CHECKS)/coverage-top

