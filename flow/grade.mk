# Speed grades
# Included from the root Makefile after flow/backend.mk. GRADE selects the
# core clock: 1175 (851 ps), whose layouts are the flow's own, or 1300
# (769 ps), a threshold swap on those routed layouts. Only the swap's
# sessions see CORE_PERIOD_PS, so the 1.175 GHz layouts never depend on GRADE.

GRADE ?= 1175
GRADE_PERIOD_PS_1175 = 851
GRADE_PERIOD_PS_1300 = 769
GRADE_PERIOD_PS := $(GRADE_PERIOD_PS_$(GRADE))
ifeq ($(GRADE_PERIOD_PS),)
$(error GRADE is 1175 or 1300, not $(GRADE))
endif

# files of the 1.3 GHz grade
# Its databases are flow variants of their own, so the stock flow's final
# report and GDS steps run on them unchanged.
FAST_GRADE = grade1300
FAST_PERIOD_PS = $(GRADE_PERIOD_PS_1300)
FAST_VT = LVT RVT SLVT
ENGINE_FAST = $(ENGINE)/$(FAST_GRADE)
ENGINE_FAST_RESULTS = $(ENGINE)/results/asap7/scu_engine/$(FAST_GRADE)
ENGINE_FAST_VIEWS = $(ENGINE_FAST)/views
TOP_FAST = $(TOP)/$(FAST_GRADE)
TOP_FAST_RESULTS = $(TOP)/results/asap7/scu/$(FAST_GRADE)
SLVT_LEF = $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The swap holds every cell whose output has less hold slack than this at
# the fast corner, and aims setup at the slow corner this far above 0, for
# the few ps by which the flow's extraction and sign-off's differ. A swap
# takes 1.5 to 2.6 ps of hold from a path at the fast corner, and a path can
# hold several swapped cells, so the check after the swap lists every
# endpoint under the bound, for comparison with the list before it.
GRADE_HOLD_KEEP_PS = 10
GRADE_SETUP_TARGET_PS = 10
GRADE_SWAP_PASSES = 6

# the stock flow and its Liberty with every flavour; the top reads the
# grade's engine views
fast_orfs = $(call orfs,$(1)) FLOW_VARIANT=$(FAST_GRADE) ASAP7_USE_VT="$(FAST_VT)"
fast_libs = $(subst $(ENGINE_VIEWS)/,$(ENGINE_FAST_VIEWS)/,$(shell $(call orfs,$(1)) ASAP7_USE_VT="$(FAST_VT)" \
    print-$(2)_LIB_FILES 2>/dev/null | sed 's/^[A-Z_]*: //'))

# one swap session: level, task, corner, database, parasitics, constraints, folder
fast_eco = ECO_TASK=$(2) ECO_CORNER=$(3) ECO_DB=$(4) ECO_SPEF=$(5) ECO_SDC=$(SCU_ROOT)/constraints/$(6) \
    ECO_LIBS="$(call fast_libs,$(1),$(3))" ECO_SLVT_LEF=$(SLVT_LEF) ECO_REPORTS=$(7) \
    ECO_HOLD_KEEP_PS=$(GRADE_HOLD_KEEP_PS) ECO_HOLD_LIST=$(7)/hold_kept.txt ECO_SWAP_LIST=$(7)/swapped.txt \
    ECO_SETUP_TARGET_PS=$(GRADE_SETUP_TARGET_PS) ECO_PASSES=$(GRADE_SWAP_PASSES) \
    CORE_PERIOD_PS=$(FAST_PERIOD_PS) PLATFORM_DIR=$(ASAP7) \
    $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit $(SCU_ROOT)/flow/scripts/grade_eco.tcl

# one timing session of the grade through one_corner: level, corner, folder,
# database, task, constraints, and a folder of engine views in place of the
# functional ones
fast_corner = CORNER_NAME=$(2) CORNER_OUT=$(3) CORNER_DB=$(4) CORNER_TREE=1 CORNER_TASK=$(5) \
    CORNER_LIBS="$(if $(7),$(subst $(ENGINE_FAST_VIEWS)/,$(7)/,$(call fast_libs,$(1),$(2))),$(call fast_libs,$(1),$(2)))" \
    CORNER_SDC=$(SCU_ROOT)/constraints/$(6) \
    CORNER_HOOK=$(TIMING_REPORT_HOOK) CORE_PERIOD_PS=$(FAST_PERIOD_PS) \
    PLATFORM_DIR=$(ASAP7) $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit $(SCU_ROOT)/flow/scripts/one_corner.tcl

# The swap's stages run again when the script or its settings change.
GRADE_ECO_FILES = $(ENGINE_FAST)/stamps/swap.sum
$(ENGINE_FAST)/stamps/swap.sum: FORCE
	$(call write_stamp,flow/scripts/grade_eco.tcl,$(FAST_PERIOD_PS) $(FAST_VT) $(GRADE_HOLD_KEEP_PS) $(GRADE_SETUP_TARGET_PS) $(GRADE_SWAP_PASSES))

TOP_FAST_STAMP = $(TOP_FAST)/stamps/synth.sum
$(TOP_FAST_STAMP): FORCE
	$(call write_stamp,flow/scu/config.mk,$(FAST_PERIOD_PS) $(FAST_VT) $(TOP_FAST_DEFINES))

TOP_FAST_ECO_STAMP = $(TOP_FAST)/stamps/eco.sum
$(TOP_FAST_ECO_STAMP): FORCE
	$(call write_stamp,flow/scripts/top_eco.tcl,$(TOP_HOLD_MARGIN_PS) $(TOP_CLOCK_DELAY_PINS) $(TOP_FAST_DELAY_STEP_PS))

# ---------------------------------------------------------------------------
# engine

# cells that hold leaves under the bound, at the fast corner
$(ENGINE_FAST)/hold_kept.txt: $(ENGINE_ROUTED) $(GRADE_ECO_FILES) constraints/scu_engine_func.sdc
	@mkdir -p $(ENGINE_FAST)
	$(call fast_eco,scu_engine,hold,BC,$<,$(ENGINE_ROUTED_SPEF),scu_engine_func.sdc,$(ENGINE_FAST)) \
	    > $(ENGINE_FAST)/hold.log 2>&1 || (tail -20 $(ENGINE_FAST)/hold.log; exit 1)
	@grep "^eco:" $(ENGINE_FAST)/hold.log

# the swap at the slow corner, and the layout constraints at the grade's
# period for the final report
$(ENGINE_FAST_RESULTS)/6_1_fill.odb: $(ENGINE_FAST)/hold_kept.txt constraints/scu_engine_layout.sdc
	@mkdir -p $(ENGINE_FAST_RESULTS)
	ECO_OUT=$@ $(call fast_eco,scu_engine,swap,WC,$(ENGINE_ROUTED),$(ENGINE_ROUTED_SPEF),scu_engine_func.sdc,$(ENGINE_FAST)) \
	    > $(ENGINE_FAST)/swap.log 2>&1 || (tail -20 $(ENGINE_FAST)/swap.log; exit 1)
	@grep "^eco:" $(ENGINE_FAST)/swap.log
	CORNER_SDC_OUT=$(ENGINE_FAST_RESULTS)/6_1_fill.sdc CORNER_SPEF=$(ENGINE_ROUTED_SPEF) \
	$(call fast_corner,scu_engine,WC,$(ENGINE_FAST)/constraints,$@,constraints,scu_engine_layout.sdc) \
	    > $(ENGINE_FAST)/constraints.log 2>&1 || (tail -20 $(ENGINE_FAST)/constraints.log; exit 1)

# final report with extraction, and the GDS with every flavour's cells
$(ENGINE_FAST_RESULTS)/6_final.odb: $(ENGINE_FAST_RESULTS)/6_1_fill.odb
	$(call fast_orfs,scu_engine) do-6_report
	$(call fast_orfs,scu_engine) do-gds
	@cat $(ENGINE)/reports/asap7/scu_engine/$(FAST_GRADE)/6_final_corners.txt

$(ENGINE_FAST_RESULTS)/6_final.gds $(ENGINE_FAST_RESULTS)/6_final.spef: $(ENGINE_FAST_RESULTS)/6_final.odb

$(ENGINE_FAST)/final.def: $(ENGINE_FAST_RESULTS)/6_final.odb
	DB=$< DEF=$@ $(LAYOUT_EXE) -exit flow/scripts/write_def.tcl > $(ENGINE_FAST)/final_def.log 2>&1

$(ENGINE_FAST)/final.gds: $(ENGINE_FAST_RESULTS)/6_final.gds
	cp $< $@

# slack and threshold mix of the swapped engine at both corners
$(ENGINE_FAST)/check.txt: $(ENGINE_FAST_RESULTS)/6_final.odb
	$(call fast_eco,scu_engine,check,WC,$<,$(ENGINE_FAST_RESULTS)/6_final.spef,scu_engine_func.sdc,$(ENGINE_FAST)/check) \
	    > $(ENGINE_FAST)/check_WC.log 2>&1 || (tail -20 $(ENGINE_FAST)/check_WC.log; exit 1)
	$(call fast_eco,scu_engine,check,BC,$<,$(ENGINE_FAST_RESULTS)/6_final.spef,scu_engine_func.sdc,$(ENGINE_FAST)/check) \
	    > $(ENGINE_FAST)/check_BC.log 2>&1 || (tail -20 $(ENGINE_FAST)/check_BC.log; exit 1)
	grep -h "^eco:" $(ENGINE_FAST)/check_WC.log $(ENGINE_FAST)/check_BC.log | tee $@

# views for the top, one corner a session, from the final extraction
ENGINE_FAST_SPEF = $(ENGINE_FAST_RESULTS)/6_final.spef
$(ENGINE_FAST_VIEWS)/scu_engine_ss.lib: $(ENGINE_FAST_RESULTS)/6_final.odb
	CORNER_LIBRARY=scu_engine_ss CORNER_LEF=$(ENGINE_FAST_VIEWS)/scu_engine.lef CORNER_SPEF=$(ENGINE_FAST_SPEF) \
	$(call fast_corner,scu_engine,WC,$(ENGINE_FAST_VIEWS),$<,views,scu_engine_func.sdc)
	CORNER_LIBRARY=scu_engine_tt CORNER_SPEF=$(ENGINE_FAST_SPEF) \
	$(call fast_corner,scu_engine,TC,$(ENGINE_FAST_VIEWS),$<,views,scu_engine_func.sdc)
	CORNER_LIBRARY=scu_engine_ff CORNER_SPEF=$(ENGINE_FAST_SPEF) \
	$(call fast_corner,scu_engine,BC,$(ENGINE_FAST_VIEWS),$<,views,scu_engine_func.sdc)

$(ENGINE_FAST_VIEWS)/scu_engine.lef $(ENGINE_FAST_VIEWS)/scu_engine_tt.lib $(ENGINE_FAST_VIEWS)/scu_engine_ff.lib: \
    $(ENGINE_FAST_VIEWS)/scu_engine_ss.lib

.PHONY: fast-engine fast-top
fast-engine: $(ENGINE_FINAL_DEF) $(ENGINE_FAST)/final.def $(ENGINE_FAST)/final.gds $(ENGINE_FAST_VIEWS)/scu_engine_ss.lib \
    $(ENGINE_FAST)/check.txt

# ---------------------------------------------------------------------------
# top, laid out anew on the grade's engine views
# The grade's PLL control accepts dividers up to 52 (SCU_PLL_DIV_MAX), where
# the 1.175 GHz grade stops at 47. That changes the top's logic, so the top is synthesized,
# placed and routed at 769 ps with the flow's own steps, takes the port ECO
# of the 1.175 GHz top, and then the threshold swap.

TOP_FAST_DEFINES = SCU_PLL_DIV_MAX=52
TOP_FAST_ECO_RESULTS = $(TOP)/results/asap7/scu/$(FAST_GRADE)_eco
TOP_FAST_SWAP_RESULTS = $(TOP)/results/asap7/scu/$(FAST_GRADE)_swap
TOP_FAST_LOGS = $(TOP)/logs/asap7/scu/$(FAST_GRADE)
TOP_FAST_MACRO_LIBS = $(subst $(ENGINE_VIEWS)/,$(ENGINE_FAST_VIEWS)/,$(TOP_MACRO_LIBS))
TOP_FAST_FLOOR_FILES = $(filter-out $(ENGINE_VIEWS)/%,$(TOP_FLOOR_FILES)) $(ENGINE_FAST_VIEWS)/scu_engine_ss.lib

# the stock flow on the grade's top: variant, then stages
# Its repairs may take SLVT cells: the synthesized logic is LVT and RVT, and
# registers and clock buffers stay LVT, the flavour named first.
fast_top_orfs = CORE_PERIOD_PS=$(FAST_PERIOD_PS) $(call orfs,scu) FLOW_VARIANT=$(1) ASAP7_USE_VT="$(FAST_VT)" \
    ENGINE_VIEWS=$(ENGINE_FAST_VIEWS) ADDITIONAL_GDS=$(ENGINE_FAST)/final.gds

# engine views in test mode, for the top's port ECO
ENGINE_FAST_SHIFT_VIEWS = $(ENGINE_FAST)/views_shift
$(ENGINE_FAST_SHIFT_VIEWS)/scu_engine_ss.lib: $(ENGINE_FAST_RESULTS)/6_final.odb
	CORNER_LIBRARY=scu_engine_ss CORNER_SPEF=$(ENGINE_FAST_SPEF) \
	$(call fast_corner,scu_engine,WC,$(ENGINE_FAST_SHIFT_VIEWS),$<,views,scu_engine_shift.sdc)
	CORNER_LIBRARY=scu_engine_ff CORNER_SPEF=$(ENGINE_FAST_SPEF) \
	$(call fast_corner,scu_engine,BC,$(ENGINE_FAST_SHIFT_VIEWS),$<,views,scu_engine_shift.sdc)

# synthesis at the grade's period, with its PLL divider
$(TOP_FAST)/synth/scu.v: $(TOP_SYNTH_RTL) tools/synth.tcl constraints/scu_func.sdc $(ENGINE_FAST_VIEWS)/scu_engine_ss.lib \
    $(TOP_FAST_STAMP)
	@mkdir -p $(TOP_FAST)/synth
	CORE_PERIOD_PS=$(FAST_PERIOD_PS) SYNTH_TOP=scu SYNTH_OUT=$(TOP_FAST)/synth SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(TOP_FAST_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(SCU_ROOT)/constraints/scu_func.sdc \
	SYNTH_RESETS="ref_rst_n core_rst_n fab_rst_n" SYNTH_FILES="$(TOP_SYNTH_RTL)" SYNTH_DEFINES="$(TOP_FAST_DEFINES)" \
	SYNTH_KEEP_MODULES="clock_gate core_clock_mux reset_sync sync_2ff" \
	$(SYNTH_CMD) > $(TOP_FAST)/synth/synth.log 2>&1 || (tail -20 $(TOP_FAST)/synth/synth.log; exit 1)
	$(PYTHON) flow/scripts/count_cells.py $@ > $(TOP_FAST)/synth/units.txt
	@cat $(TOP_FAST)/synth/units.txt

$(TOP_FAST_RESULTS)/2_floorplan.odb: $(TOP_FAST)/synth/scu.v $(TOP_FAST_FLOOR_FILES)
	@mkdir -p $(TOP_FAST_RESULTS)
	cp $(TOP_FAST)/synth/scu.v $(TOP_FAST_RESULTS)/1_2_yosys.v
	echo "source $(SCU_ROOT)/constraints/scu_layout.sdc" > $(TOP_FAST_RESULTS)/1_2_yosys.sdc
	$(call fast_top_orfs,$(FAST_GRADE)) do-1_synth do-floorplan

$(TOP_FAST_RESULTS)/3_place.odb: $(TOP_FAST_RESULTS)/2_floorplan.odb $(TOP_PLACE_FILES)
	$(call fast_top_orfs,$(FAST_GRADE)) do-place

$(TOP_FAST_RESULTS)/4_cts.odb: $(TOP_FAST_RESULTS)/3_place.odb $(TOP_CTS_FILES)
	$(call fast_top_orfs,$(FAST_GRADE)) do-cts

$(TOP_FAST_RESULTS)/5_1_grt.odb: $(TOP_FAST_RESULTS)/4_cts.odb
	$(call fast_top_orfs,$(FAST_GRADE)) do-grt

# detailed route, gated on the global route as the 1.175 GHz top is
$(TOP_FAST_RESULTS)/5_route.odb: $(TOP_FAST_RESULTS)/5_1_grt.odb flow/scripts/route_gate.py
	$(call fast_corner,scu,WC,$(TOP_FAST)/timing/5_1_grt,$<,report,scu_func.sdc) > $(TOP_FAST)/grt_timing.log 2>&1
	$(PYTHON) flow/scripts/route_gate.py $(TOP_FAST_LOGS)/5_1_grt.log $(FAST_PERIOD_PS) $(TOP_LAYER_RESERVE) \
	    $(TOP_FAST)/timing/5_1_grt/summary_WC.txt
	$(call fast_top_orfs,$(FAST_GRADE)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h "Total wire length\|violations" $(TOP_FAST_LOGS)/5_2_route.log | tail -3

$(TOP_FAST_RESULTS)/6_final.odb: $(TOP_FAST_RESULTS)/5_route.odb $(ENGINE_FAST)/final.gds flow/scripts/final_corners.tcl
	$(call fast_top_orfs,$(FAST_GRADE)) do-finish
	@cat $(TOP)/reports/asap7/scu/$(FAST_GRADE)/6_final_corners.txt

# the port ECO of the 1.175 GHz top, with the same settings and the fill
# cells of every flavour, since the filler's implant must match its
# neighbours'
TOP_FAST_DELAY_STEP_PS = $(TOP_DELAY_STEP_PS)
FAST_FILL_CELLS = $(shell $(call orfs,scu) ASAP7_USE_VT="$(FAST_VT)" print-FILL_CELLS 2>/dev/null | sed 's/^[A-Z_]*: //')
$(TOP_FAST_ECO_RESULTS)/6_1_fill.odb: $(TOP_FAST_RESULTS)/6_final.odb $(TOP_FAST_ECO_STAMP) $(ENGINE_FAST_SHIFT_VIEWS)/scu_engine_ss.lib
	@mkdir -p $(TOP_FAST_ECO_RESULTS) $(TOP)/reports/asap7/scu/$(FAST_GRADE)_eco
	cp $(TOP_FAST_RESULTS)/6_final.sdc $(TOP_FAST_ECO_RESULTS)/6_1_fill.sdc
	ECO_DB=$< ECO_SPEF=$(TOP_FAST_RESULTS)/6_final.spef ECO_SDC=$(SCU_ROOT)/constraints/scu_shift.sdc ECO_OUT=$@ \
	ECO_LIBS="$(subst $(ENGINE_FAST_VIEWS)/,$(ENGINE_FAST_SHIFT_VIEWS)/,$(call fast_libs,scu,BC))" \
	ECO_FILL_CELLS="$(FAST_FILL_CELLS)" ECO_DELAY_CELL=BUFx2_ASAP7_75t_R ECO_DELAY_STEP_PS=$(TOP_FAST_DELAY_STEP_PS) \
	ECO_CLOCK_DELAY_PINS="$(TOP_CLOCK_DELAY_PINS)" ECO_CLOCK_DELAY_CELL=BUFx4f_ASAP7_75t_L \
	ECO_PORT_BUFFER=BUFx2_ASAP7_75t_R ECO_CONSTANT_PORTS=test_mode \
	ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN_PS) ECO_REPORTS=$(TOP)/reports/asap7/scu/$(FAST_GRADE)_eco PLATFORM_DIR=$(ASAP7) \
	$(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit flow/scripts/top_eco.tcl > $(TOP_FAST)/eco.log 2>&1 || (tail -20 $(TOP_FAST)/eco.log; exit 1)
	@grep "^eco:" $(TOP_FAST)/eco.log

$(TOP_FAST_ECO_RESULTS)/6_final.odb: $(TOP_FAST_ECO_RESULTS)/6_1_fill.odb
	$(call fast_top_orfs,$(FAST_GRADE)_eco) do-6_report
	@cat $(TOP)/reports/asap7/scu/$(FAST_GRADE)_eco/6_final_corners.txt

$(TOP_FAST)/placed.def: $(TOP_FAST_RESULTS)/3_place.odb
	DB=$< DEF=$@ $(LAYOUT_EXE) -exit flow/scripts/write_def.tcl > $(TOP_FAST)/placed_def.log 2>&1

# the routed top before the swap, as the frozen check's start
$(TOP_FAST)/start.def: $(TOP_FAST_ECO_RESULTS)/6_final.odb
	DB=$< DEF=$@ $(LAYOUT_EXE) -exit flow/scripts/write_def.tcl > $(TOP_FAST)/start_def.log 2>&1

# cells that hold leaves under the bound, then the swap
$(TOP_FAST)/hold_kept.txt: $(TOP_FAST_ECO_RESULTS)/6_final.odb $(GRADE_ECO_FILES) constraints/scu_func.sdc
	@mkdir -p $(TOP_FAST)
	$(call fast_eco,scu,hold,BC,$<,$(TOP_FAST_ECO_RESULTS)/6_final.spef,scu_func.sdc,$(TOP_FAST)) \
	    > $(TOP_FAST)/hold.log 2>&1 || (tail -20 $(TOP_FAST)/hold.log; exit 1)
	@grep "^eco:" $(TOP_FAST)/hold.log

$(TOP_FAST_SWAP_RESULTS)/6_1_fill.odb: $(TOP_FAST)/hold_kept.txt constraints/scu_layout.sdc
	@mkdir -p $(TOP_FAST_SWAP_RESULTS)
	ECO_OUT=$@ $(call fast_eco,scu,swap,WC,$(TOP_FAST_ECO_RESULTS)/6_final.odb,$(TOP_FAST_ECO_RESULTS)/6_final.spef,scu_func.sdc,$(TOP_FAST)) \
	    > $(TOP_FAST)/swap.log 2>&1 || (tail -20 $(TOP_FAST)/swap.log; exit 1)
	@grep "^eco:" $(TOP_FAST)/swap.log
	CORNER_SDC_OUT=$(TOP_FAST_SWAP_RESULTS)/6_1_fill.sdc CORNER_SPEF=$(TOP_FAST_ECO_RESULTS)/6_final.spef \
	$(call fast_corner,scu,WC,$(TOP_FAST)/constraints,$@,constraints,scu_layout.sdc) \
	    > $(TOP_FAST)/constraints.log 2>&1 || (tail -20 $(TOP_FAST)/constraints.log; exit 1)

# final report and the GDS with the grade's engine merged in
$(TOP_FAST_SWAP_RESULTS)/6_final.odb: $(TOP_FAST_SWAP_RESULTS)/6_1_fill.odb $(ENGINE_FAST)/final.gds
	$(call fast_top_orfs,$(FAST_GRADE)_swap) do-6_report
	$(call fast_top_orfs,$(FAST_GRADE)_swap) do-gds
	@cat $(TOP)/reports/asap7/scu/$(FAST_GRADE)_swap/6_final_corners.txt

$(TOP_FAST_SWAP_RESULTS)/6_final.gds $(TOP_FAST_SWAP_RESULTS)/6_final.spef: $(TOP_FAST_SWAP_RESULTS)/6_final.odb

$(TOP_FAST)/final.def: $(TOP_FAST_SWAP_RESULTS)/6_final.odb
	DB=$< DEF=$@ $(LAYOUT_EXE) -exit flow/scripts/write_def.tcl > $(TOP_FAST)/final_def.log 2>&1

$(TOP_FAST)/final.gds: $(TOP_FAST_SWAP_RESULTS)/6_final.gds
	cp $< $@

$(TOP_FAST)/check.txt: $(TOP_FAST_SWAP_RESULTS)/6_final.odb
	$(call fast_eco,scu,check,WC,$<,$(TOP_FAST_SWAP_RESULTS)/6_final.spef,scu_func.sdc,$(TOP_FAST)/check) \
	    > $(TOP_FAST)/check_WC.log 2>&1 || (tail -20 $(TOP_FAST)/check_WC.log; exit 1)
	$(call fast_eco,scu,check,BC,$<,$(TOP_FAST_SWAP_RESULTS)/6_final.spef,scu_func.sdc,$(TOP_FAST)/check) \
	    > $(TOP_FAST)/check_BC.log 2>&1 || (tail -20 $(TOP_FAST)/check_BC.log; exit 1)
	grep -h "^eco:" $(TOP_FAST)/check_WC.log $(TOP_FAST)/check_BC.log | tee $@

fast-top: fast-engine $(ENGINE)/placed.def $(TOP_FAST)/placed.def $(TOP_FAST)/start.def $(TOP_FAST)/final.def $(TOP_FAST)/final.gds $(TOP_FAST)/check.txt

# ---------------------------------------------------------------------------
# the selected grade's layouts, sign-off configurations and runs

ifeq ($(GRADE),1300)
GRADE_SUFFIX = _1300
GRADE_ENV = CORE_PERIOD_PS=$(FAST_PERIOD_PS)
GRADE_LAYOUTS = fast-top
GRADE_ENGINE_DEF = $(ENGINE_FAST)/final.def
GRADE_TOP_DEF = $(TOP_FAST)/final.def
GRADE_ENGINE_LEF = $(ENGINE_FAST_VIEWS)/scu_engine.lef
GRADE_TOP_PLACED = $(TOP_FAST)/placed.def
GRADE_FLOW_SETTINGS = --set 'ASAP7_USE_VT=$(FAST_VT)' --set ENGINE_VIEWS=$(ENGINE_FAST_VIEWS)
else
GRADE_SUFFIX =
GRADE_ENV =
GRADE_LAYOUTS = final-top
GRADE_ENGINE_DEF = $(ENGINE_FINAL_DEF)
GRADE_TOP_DEF = $(TOP_FINAL_DEF)
GRADE_ENGINE_LEF = $(ENGINE_VIEWS)/scu_engine.lef
GRADE_TOP_PLACED = $(TOP)/placed.def
GRADE_FLOW_SETTINGS =
endif
GRADE_ENGINE_CONFIG = signoff/scu_engine$(GRADE_SUFFIX).toml
GRADE_TOP_CONFIG = signoff/scu$(GRADE_SUFFIX).toml
GRADE_ENGINE_SIGNOFF_OUT = $(SCU_ROOT)/build/signoff/scu_engine$(GRADE_SUFFIX)
GRADE_TOP_SIGNOFF_OUT = $(SCU_ROOT)/build/signoff/scu$(GRADE_SUFFIX)

.PHONY: grade-layouts grade-checks
grade-layouts: $(GRADE_LAYOUTS)

# SLVT share of the final layouts and the floorplan targets of the placed
# ones; the engine's swap keeps its placement
grade-checks: grade-layouts $(ENGINE)/placed.def $(GRADE_TOP_PLACED)
	$(PYTHON) scripts/check_slvt.py scu_engine $(GRADE_ENGINE_DEF)
	$(PYTHON) scripts/check_slvt.py scu $(GRADE_TOP_DEF)
	$(PYTHON) scripts/check_floorplan.py scu_engine --def $(ENGINE)/placed.def --config flow/scu_engine/config.mk
	$(PYTHON) scripts/check_floorplan.py scu --def $(GRADE_TOP_PLACED) --config flow/scu/config.mk $(GRADE_FLOW_SETTINGS)
