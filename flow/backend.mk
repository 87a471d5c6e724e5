# Engine routing, finish and sign-off
# Included from the root Makefile after flow/flow.mk, whose variables and
# stage targets it uses. Detailed routing starts from the global route of
# grt-engine, and every stage keeps its database under build/flow/scu_engine.

BACKEND = $(SCU_ROOT)/build/backend
ENGINE_FINAL_DEF = $(ENGINE)/final.def
ENGINE_FINAL_GDS = $(ENGINE)/final.gds
ENGINE_SIGNOFF_OUT ?= $(SCU_ROOT)/build/signoff/scu_engine
ENGINE_PICTURE = $(SCU_ROOT)/doc/images/scu_engine.png
ENGINE_SRAM_VIEWS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
ENGINE_LOGS = $(ENGINE)/logs/asap7/scu_engine/base
ENGINE_REPORTS = $(ENGINE)/reports/asap7/scu_engine/base

# detailed route and fill cells
# The route starts only from a global route that does not overflow and whose
# setup slack is within 5% of the period. The platform's global route keeps
# 25% of each layer's tracks in reserve.
ENGINE_PERIOD_PS = 851
ENGINE_LAYER_RESERVE = 0.25
$(ENGINE_RESULTS)/5_route.odb: $(ENGINE_RESULTS)/5_1_grt.odb flow/scu_engine/config.mk flow/scripts/route_gate.py
	$(PYTHON) flow/scripts/route_gate.py $(ENGINE_LOGS)/5_1_grt.log $(ENGINE_PERIOD_PS) $(ENGINE_LAYER_RESERVE)
	$(call orfs,scu_engine) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h "Total wire length\|violations" $(ENGINE_LOGS)/5_2_route.log | tail -3

# final report with extraction, then the GDS streamed from the final DEF
$(ENGINE_RESULTS)/6_final.odb: $(ENGINE_RESULTS)/5_route.odb flow/scripts/final_corners.tcl
	$(call orfs,scu_engine) do-finish
	$(call orfs,scu_engine) do-gds
	@cat $(ENGINE_REPORTS)/6_final_corners.txt

$(ENGINE_RESULTS)/6_final.gds: $(ENGINE_RESULTS)/6_final.odb

# port buffer ECO on the routed database, finished as a flow variant of its own
ENGINE_ECO_REPORTS = $(ENGINE)/reports/asap7/scu_engine/eco
$(ENGINE_ECO)/6_1_fill.odb: $(ENGINE_RESULTS)/6_final.odb flow/scripts/route_eco.tcl
	@mkdir -p $(ENGINE_ECO) $(ENGINE_ECO_REPORTS)
	cp $(ENGINE_RESULTS)/6_final.sdc $(ENGINE_ECO)/6_1_fill.sdc
	ECO_DB=$< ECO_SDC=$(ENGINE_RESULTS)/6_final.sdc ECO_OUT=$@ ECO_BUFFER=BUFx2_ASAP7_75t_R \
	ECO_LIBS="$(call orfs_var,scu_engine,WC_LIB_FILES)" ECO_FILL_CELLS="$(call orfs_var,scu_engine,FILL_CELLS)" \
	ECO_REPORTS=$(ENGINE_ECO_REPORTS) PLATFORM_DIR=$(ASAP7) \
	$(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit flow/scripts/route_eco.tcl > $(ENGINE)/eco.log 2>&1 || (tail -20 $(ENGINE)/eco.log; exit 1)
	@grep "^eco:" $(ENGINE)/eco.log

$(ENGINE_ECO)/6_final.odb: $(ENGINE_ECO)/6_1_fill.odb
	$(call orfs,scu_engine) FLOW_VARIANT=eco do-6_report
	$(call orfs,scu_engine) FLOW_VARIANT=eco do-gds
	@cat $(ENGINE_ECO_REPORTS)/6_final_corners.txt

$(ENGINE_ECO)/6_final.gds: $(ENGINE_ECO)/6_final.odb

# sign-off takes a DEF written from the database
$(ENGINE_FINAL_DEF): $(ENGINE_ECO)/6_final.odb
	DB=$< DEF=$@ $(LAYOUT_EXE) -exit flow/scripts/write_def.tcl > $(ENGINE)/final_def.log 2>&1

$(ENGINE_FINAL_GDS): $(ENGINE_ECO)/6_final.gds
	cp $< $@

# layout picture of the routed engine, drawn by OpenROAD from the DEF
$(ENGINE_PICTURE): $(ENGINE_FINAL_DEF) flow/scripts/final_picture.tcl
	@mkdir -p $(dir $@) $(BACKEND)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=580 \
	PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(foreach sram,$(ENGINE_SRAM_VIEWS),$(ASAP7)/lef/$(sram).lef)" \
	openroad -no_splash -exit flow/scripts/final_picture.tcl > $(BACKEND)/picture.log 2>&1
	@ls -l $@

.PHONY: route-engine finish-engine eco-engine final-engine picture-engine signoff-engine signoff-engine-timing
route-engine: $(ENGINE_RESULTS)/5_route.odb
finish-engine: $(ENGINE_RESULTS)/6_final.odb
eco-engine: $(ENGINE_ECO)/6_final.odb
final-engine: $(ENGINE_FINAL_DEF) $(ENGINE_FINAL_GDS)
picture-engine: $(ENGINE_PICTURE)

# whole sign-off of the engine, and the slack and electrical checks alone
signoff-engine: final-engine
	signoff run signoff/scu_engine.toml -j 4 --out $(ENGINE_SIGNOFF_OUT)

signoff-engine-timing: final-engine
	signoff run signoff/scu_engine.toml -j 4 --only slack,electrical --out $(ENGINE_SIGNOFF_OUT)

# ---------------------------------------------------------------------------
# top level routing, finish and sign-off, on the routed engine

TOP_LOGS = $(TOP)/logs/asap7/scu/base
TOP_REPORTS = $(TOP)/reports/asap7/scu/base
TOP_FINAL_DEF = $(TOP)/final.def
TOP_FINAL_GDS = $(TOP)/final.gds
TOP_SIGNOFF_OUT ?= $(SCU_ROOT)/build/signoff/scu
TOP_PICTURE = $(SCU_ROOT)/doc/images/scu.png
TOP_PERIOD_PS = 851

# detailed route and fill cells
# The congestion report sums an edge's capacity over the layers of its
# direction, so the gate takes the 25% reserve of most layers. On an edge
# whose wires run mostly on M4 and M6, which keep 15%, it can pass a few
# wires too many; detailed routing then shows them as violations.
TOP_LAYER_RESERVE = 0.25
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb flow/scu/config.mk flow/scripts/route_gate.py
	$(call one_corner,scu,WC,$(TOP)/timing/5_1_grt,$<,1,report,scu_func.sdc)
	$(PYTHON) flow/scripts/route_gate.py $(TOP_LOGS)/5_1_grt.log $(TOP_PERIOD_PS) $(TOP_LAYER_RESERVE) \
	    $(TOP)/timing/5_1_grt/summary_WC.txt
	$(call orfs,scu) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h "Total wire length\|violations" $(TOP_LOGS)/5_2_route.log | tail -3

# final report with extraction, then the GDS with the engine's merged in
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(ENGINE_FINAL_GDS) flow/scripts/final_corners.tcl
	$(call orfs,scu) do-finish
	$(call orfs,scu) do-gds
	@cat $(TOP_REPORTS)/6_final_corners.txt

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb

# ECO on the routed database, finished as a flow variant of its own
# Ports that lost their buffer in repair get one back. Scan inputs that miss hold in shift mode at the fast corner, by the flow's
# extraction and with a margin for sign-off's, get a delay cell in front.
# The lock-up latch of chain 9 is the earliest clock sink of the core tree
# by 4 ps, and set the skew across both levels at 120.3 ps in flat timing on
# sign-off's parasitics (runs/top-route.rst); its clock gets a buffer.
TOP_ECO = $(TOP)/results/asap7/scu/eco
TOP_ECO_REPORTS = $(TOP)/reports/asap7/scu/eco
TOP_HOLD_MARGIN_PS = 6
# A pin that misses by more than one delay cell gets a chain, a cell for each
# 10 ps short: the reference reset was 21.6 ps short of removal at its
# synchronizer in shift mode at FF, where one BUFx2 gives about 20 ps.
TOP_DELAY_STEP_PS = 10
TOP_CLOCK_DELAY_PINS = scan_lockup_9_ref_clk/CLK
# Clock slew bound of the leaf report (make clock-slew-top): sign-off's
# extraction read 64.6 ps against its limit of 60 where the flow's read 60.2,
# so the report names every leaf within 7% of the limit.
TOP_LEAF_SLEW_PS = 55
$(TOP_ECO)/6_1_fill.odb: $(TOP_RESULTS)/6_final.odb flow/scripts/top_eco.tcl flow/backend.mk $(ENGINE_SHIFT_VIEWS)/scu_engine_ss.lib
	@mkdir -p $(TOP_ECO) $(TOP_ECO_REPORTS)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_1_fill.sdc
	ECO_DB=$< ECO_SPEF=$(TOP_RESULTS)/6_final.spef ECO_SDC=$(SCU_ROOT)/constraints/scu_shift.sdc ECO_OUT=$@ \
	ECO_LIBS="$(subst $(ENGINE_VIEWS)/,$(ENGINE_SHIFT_VIEWS)/,$(call orfs_var,scu,BC_LIB_FILES))" \
	ECO_FILL_CELLS="$(call orfs_var,scu,FILL_CELLS)" ECO_DELAY_CELL=BUFx2_ASAP7_75t_R ECO_DELAY_STEP_PS=$(TOP_DELAY_STEP_PS) \
	ECO_CLOCK_DELAY_PINS="$(TOP_CLOCK_DELAY_PINS)" ECO_CLOCK_DELAY_CELL=BUFx4f_ASAP7_75t_L \
	ECO_PORT_BUFFER=BUFx2_ASAP7_75t_R ECO_CONSTANT_PORTS=test_mode \
	ECO_HOLD_MARGIN=$(TOP_HOLD_MARGIN_PS) ECO_REPORTS=$(TOP_ECO_REPORTS) PLATFORM_DIR=$(ASAP7) \
	$(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit flow/scripts/top_eco.tcl > $(TOP)/eco.log 2>&1 || (tail -20 $(TOP)/eco.log; exit 1)
	@grep "^eco:" $(TOP)/eco.log

$(TOP_ECO)/6_final.odb: $(TOP_ECO)/6_1_fill.odb
	$(call orfs,scu) FLOW_VARIANT=eco do-6_report
	$(call orfs,scu) FLOW_VARIANT=eco do-gds
	@cat $(TOP_ECO_REPORTS)/6_final_corners.txt

$(TOP_ECO)/6_final.gds: $(TOP_ECO)/6_final.odb

$(TOP_FINAL_DEF): $(TOP_ECO)/6_final.odb
	DB=$< DEF=$@ $(LAYOUT_EXE) -exit flow/scripts/write_def.tcl > $(TOP)/final_def.log 2>&1

$(TOP_FINAL_GDS): $(TOP_ECO)/6_final.gds
	cp $< $@

# layout picture of the routed top
$(TOP_PICTURE): $(TOP_FINAL_DEF) flow/scripts/final_picture.tcl
	@mkdir -p $(dir $@) $(BACKEND)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7)/lef/fakeram7_256x256.lef \
	    $(ENGINE_VIEWS)/scu_engine.lef $(SCU_ROOT)/views/pll/analog_pll.lef" \
	openroad -no_splash -exit flow/scripts/final_picture.tcl > $(BACKEND)/picture_top.log 2>&1
	@ls -l $@

.PHONY: route-top finish-top final-top picture-top signoff-top signoff-top-timing
route-top: $(TOP_RESULTS)/5_route.odb
finish-top: $(TOP_RESULTS)/6_final.odb
final-top: $(TOP_FINAL_DEF) $(TOP_FINAL_GDS) final-engine
picture-top: $(TOP_PICTURE)

# whole sign-off of the top, and the slack and electrical checks alone
signoff-top: final-top final-engine
	signoff run signoff/scu.toml -j 4 --out $(TOP_SIGNOFF_OUT)

signoff-top-timing: final-top final-engine
	signoff run signoff/scu.toml -j 4 --only slack,electrical --out $(TOP_SIGNOFF_OUT)

# timing of the routed top after its ECO on its extracted parasitics, in
# both modes
# clock slew of each leaf of the routed top, before the ECO
.PHONY: clock-slew-top
clock-slew-top: $(TOP_RESULTS)/6_final.odb
	LEAF_LIBS="$(call orfs_var,scu,TC_LIB_FILES)" LEAF_DB=$< LEAF_SPEF=$(TOP_RESULTS)/6_final.spef \
	LEAF_SDC=$(SCU_ROOT)/constraints/scu_func.sdc LEAF_SLEW_PS=$(TOP_LEAF_SLEW_PS) LEAF_REPORT=$(TOP)/clock_leaf_slew.txt \
	$(LAYOUT_EXE) -exit flow/scripts/clock_leaf_slew.tcl > $(TOP)/clock_leaf_slew.log 2>&1 || (tail -20 $(TOP)/clock_leaf_slew.log; exit 1)
	@cat $(TOP)/clock_leaf_slew.txt

.PHONY: timing-top-final eco-top
eco-top: $(TOP_ECO)/6_final.odb
timing-top-final: $(TOP_ECO)/6_final.odb $(ENGINE_SHIFT_VIEWS)/scu_engine_ss.lib
	CORNER_SPEF=$(TOP_ECO)/6_final.spef $(call one_corner,scu,WC,$(TOP)/timing/6_final,$<,1,report,scu_func.sdc)
	CORNER_SPEF=$(TOP_ECO)/6_final.spef $(call one_corner,scu,BC,$(TOP)/timing/6_final,$<,1,report,scu_func.sdc)
	CORNER_SPEF=$(TOP_ECO)/6_final.spef $(call one_corner,scu,WC,$(TOP)/timing/6_final_shift,$<,1,report,scu_shift.sdc,$(ENGINE_SHIFT_VIEWS))
	CORNER_SPEF=$(TOP_ECO)/6_final.spef $(call one_corner,scu,BC,$(TOP)/timing/6_final_shift,$<,1,report,scu_shift.sdc,$(ENGINE_SHIFT_VIEWS))
