# Hand-off views
# Included from the root Makefile after flow/backend.mk and flow/grade.mk,
# whose final databases of both levels it reads for the grade that GRADE
# selects. Everything is written under build/handoff (build/handoff_1300 for
# the 1.3 GHz grade); the timing sessions run through one_corner of
# flow/flow.mk.

HANDOFF = $(SCU_ROOT)/build/handoff$(GRADE_SUFFIX)
HANDOFF_SESSIONS = $(HANDOFF)/sessions
HANDOFF_RUN ?= unnamed
HANDOFF_CORNERS = ss tt ff
handoff_corner = $(if $(filter ss,$(1)),WC,$(if $(filter tt,$(1)),TC,BC))
handoff_copy = @mkdir -p $(@D) && cp $(1) $@ && echo "handoff: $(notdir $@)"

# the selected grade's databases and views
ifeq ($(GRADE),1300)
HANDOFF_ENGINE_DB = $(ENGINE_FAST_RESULTS)/6_final.odb
HANDOFF_ENGINE_SPEF = $(ENGINE_FAST_SPEF)
HANDOFF_ENGINE_VIEWS = $(ENGINE_FAST_VIEWS)
HANDOFF_ENGINE_SHIFT_VIEWS = $(ENGINE_FAST_SHIFT_VIEWS)
HANDOFF_ENGINE_GDS = $(ENGINE_FAST)/final.gds
HANDOFF_TOP_DB = $(TOP_FAST_SWAP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS = $(TOP_FAST)/final.gds
handoff_timing = $(call fast_corner,$(1),$(2),$(3),$(4),$(6),$(7),$(8))
else
HANDOFF_ENGINE_DB = $(ENGINE_ROUTED)
HANDOFF_ENGINE_SPEF = $(ENGINE_ROUTED_SPEF)
HANDOFF_ENGINE_VIEWS = $(ENGINE_VIEWS)
HANDOFF_ENGINE_SHIFT_VIEWS = $(ENGINE_SHIFT_VIEWS)
HANDOFF_ENGINE_GDS = $(ENGINE_FINAL_GDS)
HANDOFF_TOP_DB = $(TOP_ECO)/6_final.odb
HANDOFF_TOP_GDS = $(TOP_FINAL_GDS)
handoff_timing = $(call one_corner,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8))
endif
HANDOFF_ENGINE_NETLIST = $(basename $(HANDOFF_ENGINE_DB)).v
HANDOFF_TOP_SPEF = $(basename $(HANDOFF_TOP_DB)).spef
HANDOFF_TOP_NETLIST = $(basename $(HANDOFF_TOP_DB)).v

# one timing session, with its log in its own folder: environment, level,
# corner, folder, database, task, constraints, engine views
handoff_session = mkdir -p $(4) $(@D) && $(1) $(call handoff_timing,$(2),$(3),$(4),$(5),1,$(6),$(7),$(8)) \
    > $(4)/session.log 2>&1 || (tail -20 $(4)/session.log; exit 1)

# engine
# The Liberty and LEF are the views that the top was built and timed on.
HANDOFF_ENGINE = $(HANDOFF)/scu_engine
HANDOFF_ENGINE_FILES = $(addprefix $(HANDOFF_ENGINE)/scu_engine,.gds .lef .v _func.sdc _shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(HANDOFF_ENGINE)/scu_engine.gds: $(HANDOFF_ENGINE_GDS)
	$(call handoff_copy,$<)

$(HANDOFF_ENGINE)/scu_engine.lef: $(HANDOFF_ENGINE_VIEWS)/scu_engine_ss.lib
	$(call handoff_copy,$(HANDOFF_ENGINE_VIEWS)/scu_engine.lef)

$(HANDOFF_ENGINE)/scu_engine_%.lib: $(HANDOFF_ENGINE_VIEWS)/scu_engine_ss.lib
	$(call handoff_copy,$(HANDOFF_ENGINE_VIEWS)/scu_engine_$*.lib)

$(HANDOFF_ENGINE)/scu_engine.v: $(HANDOFF_ENGINE_DB)
	$(call handoff_copy,$(HANDOFF_ENGINE_NETLIST))

# One extraction serves every corner, since the kit has one set of RC rules.
$(HANDOFF_ENGINE)/scu_engine_%.spef: $(HANDOFF_ENGINE_DB)
	$(call handoff_copy,$(HANDOFF_ENGINE_SPEF))

$(HANDOFF_ENGINE)/scu_engine_%.sdc: $(HANDOFF_ENGINE_DB) constraints/scu_engine_%.sdc
	$(call handoff_session,CORNER_SDC_OUT=$@ CORNER_SPEF=$(HANDOFF_ENGINE_SPEF),scu_engine,WC,$(HANDOFF_SESSIONS)/scu_engine_$*,$<,constraints,scu_engine_$*.sdc)
	@echo "handoff: $(notdir $@)"

# top
HANDOFF_TOP = $(HANDOFF)/scu
HANDOFF_TOP_FILES = $(addprefix $(HANDOFF_TOP)/scu,.gds .lef .v _func.sdc _shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

$(HANDOFF_TOP)/scu.gds: $(HANDOFF_TOP_GDS)
	$(call handoff_copy,$<)

# abstract: signal pins by edge, the M8 and M9 mesh with the bumps of the
# sign-off configuration, and M1 to M7 blocked
$(HANDOFF_TOP)/scu.lef: $(HANDOFF_TOP)/scu_ss.lib flow/scripts/top_abstract.py signoff/scu.common.toml
	$(PYTHON) flow/scripts/top_abstract.py $(HANDOFF_SESSIONS)/scu_ss/scu.lef --config signoff/scu.common.toml --out $@

$(HANDOFF_TOP)/scu.v: $(HANDOFF_TOP_DB)
	$(call handoff_copy,$(HANDOFF_TOP_NETLIST))

$(HANDOFF_TOP)/scu_%.spef: $(HANDOFF_TOP_DB)
	$(call handoff_copy,$(HANDOFF_TOP_SPEF))

# Liberty, one corner a session, on the engines' views of the same corner
$(HANDOFF_TOP)/scu_%.lib: $(HANDOFF_TOP_DB) $(HANDOFF_ENGINE_VIEWS)/scu_engine_ss.lib
	$(call handoff_session,CORNER_LIBRARY=scu_$* CORNER_SPEF=$(HANDOFF_TOP_SPEF) \
	    CORNER_LEF=$(if $(filter ss,$*),$(HANDOFF_SESSIONS)/scu_ss/scu.lef),scu,$(call handoff_corner,$*),$(HANDOFF_SESSIONS)/scu_$*,$<,views,scu_func.sdc)
	$(call handoff_copy,$(HANDOFF_SESSIONS)/scu_$*/scu_$*.lib)

# constraints by mode; shift mode reads the engines' test-mode views
$(HANDOFF_TOP)/scu_%.sdc: $(HANDOFF_TOP_DB) constraints/scu_%.sdc $(HANDOFF_ENGINE_SHIFT_VIEWS)/scu_engine_ss.lib
	$(call handoff_session,CORNER_SDC_OUT=$@ CORNER_SPEF=$(HANDOFF_TOP_SPEF),scu,WC,$(HANDOFF_SESSIONS)/scu_$*,$<,constraints,scu_$*.sdc,$(if $(filter shift,$*),$(HANDOFF_ENGINE_SHIFT_VIEWS)))
	@echo "handoff: $(notdir $@)"

# PLL views from their generator, which must give the committed ones
HANDOFF_PLL = $(HANDOFF)/analog_pll
HANDOFF_PLL_FILES = $(addprefix $(HANDOFF_PLL)/,analog_pll.lef $(foreach corner,$(HANDOFF_CORNERS),analog_pll_$(corner).lib) \
    analog_pll.sv pll_model_pkg.sv)

$(HANDOFF_PLL)/analog_pll.lef: views/pll/generate_views.py
	$(PYTHON) views/pll/generate_views.py $(@D)
	cd $(@D) && for view in analog_pll.lef $(foreach corner,$(HANDOFF_CORNERS),analog_pll_$(corner).lib); do \
	    cmp $$view $(SCU_ROOT)/views/pll/$$view || { echo "handoff: $$view differs from views/pll/$$view"; rm -f $(@F); exit 1; }; done

$(HANDOFF_PLL)/analog_pll_%.lib: $(HANDOFF_PLL)/analog_pll.lef
	@test -f $@

$(HANDOFF_PLL)/%.sv: models/%.sv
	$(call handoff_copy,$<)

# manifest of every file above
HANDOFF_FILES = $(HANDOFF_ENGINE_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_PLL_FILES)

$(HANDOFF)/manifest.txt: $(HANDOFF_FILES) flow/scripts/handoff_manifest.py FORCE
	$(PYTHON) flow/scripts/handoff_manifest.py --out $@ --root $(HANDOFF) --run $(HANDOFF_RUN) \
	    --flow $(SCU_BUILD) $(HANDOFF_FILES)

.PHONY: handoff handoff-engine handoff-top handoff-pll
handoff-engine: $(HANDOFF_ENGINE_FILES)
handoff-top: $(HANDOFF_TOP_FILES)
handoff-pll: $(HANDOFF_PLL_FILES)
handoff: $(HANDOFF)/manifest.txt

# top's Liberty against flat timing of the same layout
# Both sides read the constraints without port drivers and measure every AHB,
# ring and AXI port the same way (scripts/port_figures.tcl). The model's AXI
# arcs can only name a clock port, so they are measured against ref_clk, and
# flat timing against axi_aclk at its pin.
HANDOFF_COMPARE = $(HANDOFF)/compare
.PHONY: handoff-compare
handoff-compare: $(HANDOFF_TOP)/scu_ss.lib $(HANDOFF_TOP)/scu_ff.lib
	@mkdir -p $(HANDOFF_COMPARE)
	for corner in ss ff; do \
	    $(PYTHON) scripts/model_wrapper.py $(HANDOFF_TOP)/scu_$$corner.lib --out $(HANDOFF_COMPARE)/scu_model_$$corner.v || exit 1; \
	    MODEL_LIBERTY=$(HANDOFF_TOP)/scu_$$corner.lib MODEL_WRAPPER=$(HANDOFF_COMPARE)/scu_model_$$corner.v \
	    PORT_FIGURES=$(HANDOFF_COMPARE)/model_$$corner.tsv PORT_AXI_CLOCK=ref_clk \
	    $(LAYOUT_EXE) -exit scripts/model_ports.tcl > $(HANDOFF_COMPARE)/model_$$corner.log 2>&1 || exit 1; \
	    grep "^port figures" $(HANDOFF_COMPARE)/model_$$corner.log; \
	done
	FLAT_HOOK=$(SCU_ROOT)/scripts/port_figures.tcl PORT_AXI_CLOCK=axi_aclk \
	$(GRADE_ENV) $(flat_timing) --modes func --sdc func=$(HANDOFF_SESSIONS)/scu_ss/scu_func_without_driver.sdc \
	    --netlist $(HANDOFF_TOP_NETLIST) --spef $(HANDOFF_TOP_SPEF) \
	    --block-netlist $(HANDOFF_ENGINE_NETLIST) --block-spef $(HANDOFF_ENGINE_SPEF) --out $(HANDOFF_COMPARE)/flat \
	    --untimed-endpoints $(foreach endpoint,$(FLAT_UNTIMED),'$(endpoint)'); \
	    test $$? -le 1
	$(PYTHON) scripts/compare_port_figures.py --model $(HANDOFF_COMPARE)/model_ss.tsv $(HANDOFF_COMPARE)/model_ff.tsv \
	    --flat $(HANDOFF_COMPARE)/flat/func_SS/port_figures.tsv $(HANDOFF_COMPARE)/flat/func_FF/port_figures.tsv \
	    --corners SS FF --out $(HANDOFF_COMPARE)/summary.txt
