# Flat timing across the engine and the top
# Included from the root Makefile. Each level's final netlist and parasitics
# come from its sign-off run. The engine falls back to its flow's own final
# netlist and extraction while no sign-off run of it exists.

SCU_ROOT ?= $(CURDIR)
PYTHON ?= python3
ifndef LAYOUT_EXE
include $(SCU_ROOT)/tools/tools.mk
endif

FLAT_OUT ?= $(SCU_ROOT)/build/flat
FLAT_TIMER ?= $(LAYOUT_EXE)
FLAT_JOBS ?= 2

# engine files, from its sign-off run or else from its flow
FLAT_ENGINE_RUN ?= $(or $(ENGINE_SIGNOFF_OUT),$(SCU_ROOT)/build/signoff/scu_engine)
FLAT_ENGINE_FLOW ?= $(SCU_ROOT)/build/flow/scu_engine/results/asap7/scu_engine/base
ifneq ($(wildcard $(FLAT_ENGINE_RUN)/layout/final.v),)
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_RUN)/layout/final.v
FLAT_ENGINE_SPEF ?= $(FLAT_ENGINE_RUN)/parasitics/CORNER.spef
else
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_FLOW)/6_final.v
FLAT_ENGINE_SPEF ?= $(FLAT_ENGINE_FLOW)/6_final.spef
endif

# top files, from its sign-off run
FLAT_TOP_RUN ?= $(or $(TOP_SIGNOFF_OUT),$(SCU_ROOT)/build/signoff/scu)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_RUN)/parasitics/CORNER.spef

# FLAT_ENV sets the constraints' environment, such as a speed grade's period
FLAT_ENV ?=
flat_timing = $(FLAT_ENV) $(PYTHON) $(SCU_ROOT)/scripts/flat_timing --timer "$(FLAT_TIMER)" --jobs $(FLAT_JOBS)

.PHONY: flat-timing flat-timing-engine clock-sink-groups selftest-flat

# endpoints that no mode of the top times
# HTRANS[0] is not read (BUSY is answered like IDLE), axi_aclk is the
# forwarded clock and no data, and LOCK has no timing arc in the PLL's views
# and enters its two-flop synchronizer asynchronously. The patterns are
# glob patterns, so ? stands for each bracket.
FLAT_UNTIMED = ahb_htrans?0? axi_aclk u_pll_control.u_lock_sync.first*/D

# the top with the engine's netlist and parasitics in all four engines
flat-timing:
	@test -f $(FLAT_TOP_NETLIST) || { echo "flat-timing: no $(FLAT_TOP_NETLIST); the top has no routed sign-off run yet"; exit 2; }
	$(flat_timing) --netlist $(FLAT_TOP_NETLIST) --spef $(FLAT_TOP_SPEF) \
	    --block-netlist $(FLAT_ENGINE_NETLIST) --block-spef $(FLAT_ENGINE_SPEF) --out $(FLAT_OUT)/scu \
	    --untimed-endpoints $(foreach endpoint,$(FLAT_UNTIMED),'$(endpoint)')

# the engine alone, its clock measured from its clk port
flat-timing-engine:
	$(flat_timing) --engine --netlist $(FLAT_ENGINE_NETLIST) --spef $(FLAT_ENGINE_SPEF) --out $(FLAT_OUT)/scu_engine

# insertion by sink group from the last flat timing of the top
clock-sink-groups:
	$(PYTHON) $(SCU_ROOT)/scripts/clock_sink_groups.py --corner SS $(FLAT_OUT)/scu/func_SS/clock_sinks.tsv \
	    --corner FF $(FLAT_OUT)/scu/func_FF/clock_sinks.tsv

# the script on inputs built to fail, which it must fail
selftest-flat:
	$(PYTHON) $(SCU_ROOT)/scripts/flat_selftest --timer "$(FLAT_TIMER)" --netlist $(FLAT_ENGINE_NETLIST) \
	    --spef $(FLAT_ENGINE_SPEF) --out $(FLAT_OUT)/selftest
