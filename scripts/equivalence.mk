# Equivalence of the routed netlists with the RTL
# Included from the root Makefile after flow/backend.mk, whose level folders
# and results it reads. The final netlists are read as the flow left them and
# are not rebuilt here. Each target passes only on a proof, and fails on a
# difference, no answer, a time-out or a missing input.

EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_BUDGET_S ?= 900

# Scan is held off and the stitched scan outputs are left out on both sides,
# since the RTL ties them low.
EQUIVALENCE_HOLD = scan_en=0 test_mode=0
EQUIVALENCE_REMOVED = scan_out

prove_equal = EQUIVALENCE_BUDGET_S=$(EQUIVALENCE_BUDGET_S) $(EQUIVALENCE_SCRIPT) $(1) $(2) $(3) $(4) \
    "$(5)" "$(6)" "$(7)" "$(EQUIVALENCE_HOLD)" "$(EQUIVALENCE_REMOVED)" $(EQUIVALENCE_THREADS)

.PHONY: equivalence-engine-routed equivalence-top-routed equivalence-top-grt

# engine after its ECO
ENGINE_ROUTED_NETLIST ?= $(ENGINE_ECO)/6_final.v
ENGINE_EQUIVALENCE_STAGES ?= $(ENGINE)/synth/stages
ENGINE_EQUIVALENCE_OUT ?= $(ENGINE)/equivalence-routed

equivalence-engine-routed: $(ENGINE_ROUTED_NETLIST) $(ENGINE_EQUIVALENCE_STAGES)
	$(call prove_equal,$(ENGINE_EQUIVALENCE_OUT),scu_engine,$<,$(ENGINE_EQUIVALENCE_STAGES), \
	    $(ENGINE_RTL),$(SYNTH_CELL_LIBS) $(ENGINE_SRAM_LIBS),clk)

# top, with the engines, banks and PLL compared at their pins
# The core clock leaves the PLL, a black box, and the checker takes only top
# inputs as clocks. The core clock switch is compared as logic of ref_clk and
# the PLL output.
TOP_ROUTED_NETLIST ?= $(TOP_ECO)/6_final.v
TOP_GRT_NETLIST ?= $(TOP)/netlists/5_1_grt.v
TOP_EQUIVALENCE_STAGES ?= $(TOP)/synth/stages
TOP_EQUIVALENCE_OUT ?= $(TOP)/equivalence-routed
TOP_EQUIVALENCE_CLOCKS = ref_clk fab_clk

equivalence-top-routed: $(TOP_ROUTED_NETLIST) $(TOP_EQUIVALENCE_STAGES)
	$(call prove_equal,$(TOP_EQUIVALENCE_OUT),scu,$<,$(TOP_EQUIVALENCE_STAGES), \
	    $(TOP_SYNTH_RTL),$(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS),$(TOP_EQUIVALENCE_CLOCKS))

# top on its global route, while the flow ends there
$(TOP)/netlists/%.v: $(TOP_RESULTS)/%.odb $(SCU_ROOT)/scripts/odb_netlist.tcl
	@mkdir -p $(dir $@)
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_EXE) -exit $(SCU_ROOT)/scripts/odb_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || (tail -5 $(@:.v=.log); exit 1)

equivalence-top-grt: $(TOP_GRT_NETLIST) $(TOP_EQUIVALENCE_STAGES)
	$(call prove_equal,$(TOP_EQUIVALENCE_OUT)-grt,scu,$<,$(TOP_EQUIVALENCE_STAGES), \
	    $(TOP_SYNTH_RTL),$(SYNTH_CELL_LIBS) $(TOP_MACRO_LIBS),$(TOP_EQUIVALENCE_CLOCKS))
