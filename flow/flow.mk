# Layout flow targets
# Included from the root Makefile. Every target reads committed files and
# writes under build/flow. A stage runs again only when the content of one of
# its inputs changed: each stage keeps a stamp with the checksums of its own
# inputs and of the stamp before it, and the stamp file is rewritten only when
# that content differs.

SCU_ROOT ?= $(CURDIR)
SCU_BUILD ?= $(SCU_ROOT)/build/flow
FLOW_THREADS ?= 8
include $(SCU_ROOT)/tools/tools.mk

ASAP7 = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7)/lib/NLDM
PYTHON ?= python3

# cells that no step may use
# DFFHQx4 has no scan twin, and the x1p/xp sizes and the scan flops and clock
# gates are held back as in the kit's own settings.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# slow-corner cells for synthesis, low then regular threshold
slow_cells = $(foreach vt,$(1), \
    $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_CELL_LIBS = $(call slow_cells,LVT RVT)

# RTL of a level, from its design description
design_rtl = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/")))' $(SCU_ROOT)/designs/$(1).json)
ENGINE_RTL ?= $(call design_rtl,scu_engine)
TOP_RTL ?= $(call design_rtl,scu)
ENGINE_PARAMETERS ?=

# stamp of a stage: checksums of the files given, rewritten only on a change
define write_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "$(2)" >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stage inputs changed: $@"; fi
endef

# the stock flow on the layout tool, for one level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(SCU_ROOT)/flow/$(1)/config.mk \
    WORK_HOME=$(SCU_BUILD)/$(1) FLOW_VARIANT=base \
    OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) \
    DONT_USE_CELLS="$(DONT_USE)" SCU_ROOT=$(SCU_ROOT) SCU_BUILD=$(SCU_BUILD)

FORCE:

# ---------------------------------------------------------------------------
# engine partition

ENGINE = $(SCU_BUILD)/scu_engine
ENGINE_RESULTS = $(ENGINE)/results/asap7/scu_engine/base
ENGINE_SRAM_LIBS = $(ASAP7_LIB)/fakeram_256x64.lib $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_64x256.lib
ENGINE_FLOOR_FILES = flow/scu_engine/config.mk flow/scu_engine/floorplan.tcl flow/scu_engine/pins.tcl \
    flow/scu_engine/macros.tcl flow/scu_engine/pdn.tcl flow/scripts/pin_rows.tcl flow/scripts/scan_swap.tcl flow/scripts/floorplan_report.tcl flow/scripts/keep_registers.tcl \
    constraints/scu_engine_layout.sdc constraints/scu_engine_func.sdc
ENGINE_PLACE_FILES = flow/scripts/scan_stitch.tcl
ENGINE_CTS_FILES = flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl

$(ENGINE)/stamps/synth.sum: FORCE
	$(call write_stamp,$(ENGINE_RTL) tools/synth.tcl constraints/scu_engine_func.sdc,$(ENGINE_PARAMETERS) $(firstword $(SYNTH_CMD)))

$(ENGINE)/synth/scu_engine.v: $(ENGINE)/stamps/synth.sum
	@mkdir -p $(ENGINE)/synth
	SYNTH_TOP=scu_engine SYNTH_OUT=$(ENGINE)/synth SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(ENGINE_SRAM_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(SCU_ROOT)/constraints/scu_engine_func.sdc \
	SYNTH_RESETS=rst_n SYNTH_PARAMETERS="$(ENGINE_PARAMETERS)" SYNTH_FILES="$(ENGINE_RTL)" \
	SYNTH_KEEP_MODULES="clock_gate" \
	$(SYNTH_CMD) > $(ENGINE)/synth/synth.log 2>&1 || (tail -20 $(ENGINE)/synth/synth.log; exit 1)
	$(PYTHON) flow/scripts/count_cells.py $@ > $(ENGINE)/synth/units.txt
	@cat $(ENGINE)/synth/units.txt

$(ENGINE)/stamps/floorplan.sum: $(ENGINE)/synth/scu_engine.v FORCE
	$(call write_stamp,$(ENGINE)/stamps/synth.sum $(ENGINE_FLOOR_FILES),floorplan)

$(ENGINE_RESULTS)/2_floorplan.odb: $(ENGINE)/stamps/floorplan.sum
	@mkdir -p $(ENGINE_RESULTS)
	cp $(ENGINE)/synth/scu_engine.v $(ENGINE_RESULTS)/1_2_yosys.v
	echo "source $(SCU_ROOT)/constraints/scu_engine_layout.sdc" > $(ENGINE_RESULTS)/1_2_yosys.sdc
	$(call orfs,scu_engine) do-1_synth do-floorplan

$(ENGINE)/stamps/place.sum: $(ENGINE_RESULTS)/2_floorplan.odb FORCE
	$(call write_stamp,$(ENGINE)/stamps/floorplan.sum $(ENGINE_PLACE_FILES),place)

$(ENGINE_RESULTS)/3_place.odb: $(ENGINE)/stamps/place.sum
	$(call orfs,scu_engine) do-place

$(ENGINE)/stamps/cts.sum: $(ENGINE_RESULTS)/3_place.odb FORCE
	$(call write_stamp,$(ENGINE)/stamps/place.sum $(ENGINE_CTS_FILES),cts)

$(ENGINE_RESULTS)/4_cts.odb: $(ENGINE)/stamps/cts.sum
	$(call orfs,scu_engine) do-cts

$(ENGINE_RESULTS)/5_1_grt.odb: $(ENGINE_RESULTS)/4_cts.odb
	$(call orfs,scu_engine) do-grt

$(ENGINE)/placed.def: $(ENGINE_RESULTS)/3_place.odb
	DB=$< DEF=$@ $(LAYOUT_EXE) -exit flow/scripts/write_def.tcl > $(ENGINE)/write_def.log 2>&1

.PHONY: synth-engine floorplan-engine place-engine cts-engine grt-engine early-engine
synth-engine: $(ENGINE)/synth/scu_engine.v
floorplan-engine: $(ENGINE_RESULTS)/2_floorplan.odb
place-engine: $(ENGINE)/placed.def
cts-engine: $(ENGINE_RESULTS)/4_cts.odb
grt-engine: $(ENGINE_RESULTS)/5_1_grt.odb
early-engine: $(ENGINE)/placed.def
	signoff run signoff/scu_engine.toml --early $<

# one session for each corner: timing reports and the abstract views
orfs_var = $(shell $(call orfs,$(1)) print-$(2) 2>/dev/null | sed 's/^[A-Z_]*: //')
one_corner = CORNER_NAME=$(2) CORNER_OUT=$(3) CORNER_DB=$(4) CORNER_TREE=$(5) CORNER_TASK=$(6) \
    CORNER_LIBS="$(if $(8),$(subst $(ENGINE_VIEWS)/,$(8)/,$(call orfs_var,$(1),$(2)_LIB_FILES)),$(call orfs_var,$(1),$(2)_LIB_FILES))" CORNER_SDC=$(SCU_ROOT)/constraints/$(7) \
    CORNER_HOOK=$(TIMING_REPORT_HOOK) \
    PLATFORM_DIR=$(ASAP7) $(LAYOUT_EXE) -threads $(FLOW_THREADS) -exit $(SCU_ROOT)/flow/scripts/one_corner.tcl

.PHONY: timing-engine-place timing-engine-grt views-engine
timing-engine-place: $(ENGINE_RESULTS)/3_place.odb
	$(call one_corner,scu_engine,WC,$(ENGINE)/timing/3_place,$<,0,report,scu_engine_func.sdc)
	$(call one_corner,scu_engine,BC,$(ENGINE)/timing/3_place,$<,0,report,scu_engine_func.sdc)

timing-engine-grt: $(ENGINE_RESULTS)/5_1_grt.odb
	$(call one_corner,scu_engine,WC,$(ENGINE)/timing/5_1_grt,$<,1,report,scu_engine_func.sdc)
	$(call one_corner,scu_engine,BC,$(ENGINE)/timing/5_1_grt,$<,1,report,scu_engine_func.sdc)

# scan shift and capture at the 10 ns test clock, on the global routes
.PHONY: timing-engine-shift
timing-engine-shift: $(ENGINE_RESULTS)/5_1_grt.odb
	$(call one_corner,scu_engine,WC,$(ENGINE)/timing/5_1_grt_shift,$<,1,report,scu_engine_shift.sdc)
	$(call one_corner,scu_engine,BC,$(ENGINE)/timing/5_1_grt_shift,$<,1,report,scu_engine_shift.sdc)

# engine views for the top: Liberty from the routed engine after its ECO,
# timed on its extracted parasitics, one corner a session, and the LEF
# abstract. The functional constraints hold scan_en low.
ENGINE_ECO = $(ENGINE)/results/asap7/scu_engine/eco
ENGINE_ROUTED = $(ENGINE_ECO)/6_final.odb
ENGINE_ROUTED_SPEF = $(ENGINE_ECO)/6_final.spef
ENGINE_VIEWS = $(ENGINE)/views
$(ENGINE_VIEWS)/scu_engine_ss.lib: $(ENGINE_ROUTED)
	CORNER_LIBRARY=scu_engine_ss CORNER_LEF=$(ENGINE_VIEWS)/scu_engine.lef CORNER_SPEF=$(ENGINE_ROUTED_SPEF) \
	$(call one_corner,scu_engine,WC,$(ENGINE_VIEWS),$<,1,views,scu_engine_func.sdc)
	CORNER_LIBRARY=scu_engine_tt CORNER_SPEF=$(ENGINE_ROUTED_SPEF) \
	$(call one_corner,scu_engine,TC,$(ENGINE_VIEWS),$<,1,views,scu_engine_func.sdc)
	CORNER_LIBRARY=scu_engine_ff CORNER_SPEF=$(ENGINE_ROUTED_SPEF) \
	$(call one_corner,scu_engine,BC,$(ENGINE_VIEWS),$<,1,views,scu_engine_func.sdc)

$(ENGINE_VIEWS)/scu_engine.lef $(ENGINE_VIEWS)/scu_engine_tt.lib $(ENGINE_VIEWS)/scu_engine_ff.lib: $(ENGINE_VIEWS)/scu_engine_ss.lib

views-engine: $(ENGINE_VIEWS)/scu_engine_ss.lib

# engine views in test mode, for the top's shift timing
ENGINE_SHIFT_VIEWS = $(ENGINE)/views_shift
$(ENGINE_SHIFT_VIEWS)/scu_engine_ss.lib: $(ENGINE_ROUTED)
	CORNER_LIBRARY=scu_engine_ss CORNER_SPEF=$(ENGINE_ROUTED_SPEF) \
	$(call one_corner,scu_engine,WC,$(ENGINE_SHIFT_VIEWS),$<,1,views,scu_engine_shift.sdc)
	CORNER_LIBRARY=scu_engine_ff CORNER_SPEF=$(ENGINE_ROUTED_SPEF) \
	$(call one_corner,scu_engine,BC,$(ENGINE_SHIFT_VIEWS),$<,1,views,scu_engine_shift.sdc)

# ---------------------------------------------------------------------------
# top level, on the engine's views

TOP = $(SCU_BUILD)/scu
TOP_RESULTS = $(TOP)/results/asap7/scu/base
TOP_SYNTH_RTL = $(filter-out rtl/engine/%,$(TOP_RTL))
TOP_MACRO_LIBS = $(ASAP7_LIB)/fakeram7_256x256.lib $(ENGINE_VIEWS)/scu_engine_ss.lib $(SCU_ROOT)/views/pll/analog_pll_ss.lib
TOP_FLOOR_FILES = flow/scu/config.mk flow/scu/floorplan.tcl flow/scu/pins.tcl flow/scu/macros.tcl \
    flow/scu/pdn.tcl flow/scu/tapcell.tcl flow/scu/fastroute.tcl flow/scripts/pin_rows.tcl flow/scripts/scan_swap.tcl flow/scripts/floorplan_report.tcl \
    flow/scripts/keep_registers.tcl constraints/scu_layout.sdc constraints/scu_func.sdc \
    views/pll/analog_pll.lef views/pll/analog_pll_ss.lib views/pll/analog_pll_tt.lib views/pll/analog_pll_ff.lib \
    $(ENGINE_VIEWS)/scu_engine.lef $(ENGINE_VIEWS)/scu_engine_ss.lib $(ENGINE_VIEWS)/scu_engine_tt.lib \
    $(ENGINE_VIEWS)/scu_engine_ff.lib
TOP_PLACE_FILES = flow/scripts/scan_stitch.tcl flow/scu/place_repair.tcl flow/scripts/region_members.tcl
TOP_CTS_FILES = flow/scu/pre_cts.tcl flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl

$(TOP)/stamps/synth.sum: $(ENGINE_VIEWS)/scu_engine_ss.lib FORCE
	$(call write_stamp,$(TOP_SYNTH_RTL) tools/synth.tcl constraints/scu_func.sdc $(TOP_MACRO_LIBS),top $(firstword $(SYNTH_CMD)))

$(TOP)/synth/scu.v: $(TOP)/stamps/synth.sum
	@mkdir -p $(TOP)/synth
	SYNTH_TOP=scu SYNTH_OUT=$(TOP)/synth SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_LIBS="$(SYNTH_CELL_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(DONT_USE)" SYNTH_SDC=$(SCU_ROOT)/constraints/scu_func.sdc \
	SYNTH_RESETS="ref_rst_n core_rst_n fab_rst_n" SYNTH_FILES="$(TOP_SYNTH_RTL)" \
	SYNTH_KEEP_MODULES="clock_gate core_clock_mux reset_sync sync_2ff" \
	$(SYNTH_CMD) > $(TOP)/synth/synth.log 2>&1 || (tail -20 $(TOP)/synth/synth.log; exit 1)
	$(PYTHON) flow/scripts/count_cells.py $@ > $(TOP)/synth/units.txt
	@cat $(TOP)/synth/units.txt

$(TOP)/stamps/floorplan.sum: $(TOP)/synth/scu.v FORCE
	$(call write_stamp,$(TOP)/stamps/synth.sum $(TOP_FLOOR_FILES),floorplan)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/stamps/floorplan.sum
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/scu.v $(TOP_RESULTS)/1_2_yosys.v
	echo "source $(SCU_ROOT)/constraints/scu_layout.sdc" > $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,scu) do-1_synth do-floorplan

$(TOP)/stamps/place.sum: $(TOP_RESULTS)/2_floorplan.odb FORCE
	$(call write_stamp,$(TOP)/stamps/floorplan.sum $(TOP_PLACE_FILES),place)

$(TOP_RESULTS)/3_place.odb: $(TOP)/stamps/place.sum
	$(call orfs,scu) do-place

$(TOP)/stamps/cts.sum: $(TOP_RESULTS)/3_place.odb FORCE
	$(call write_stamp,$(TOP)/stamps/place.sum $(TOP_CTS_FILES),cts)

$(TOP_RESULTS)/4_cts.odb: $(TOP)/stamps/cts.sum
	$(call orfs,scu) do-cts

$(TOP)/stamps/grt.sum: $(TOP_RESULTS)/4_cts.odb FORCE
	$(call write_stamp,$(TOP)/stamps/cts.sum flow/scu/fastroute.tcl flow/scu/config.mk,grt)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP)/stamps/grt.sum
	$(call orfs,scu) do-grt

$(TOP)/placed.def: $(TOP_RESULTS)/3_place.odb
	DB=$< DEF=$@ $(LAYOUT_EXE) -exit flow/scripts/write_def.tcl > $(TOP)/write_def.log 2>&1

.PHONY: synth-top floorplan-top place-top cts-top grt-top early-top timing-top-place
synth-top: $(TOP)/synth/scu.v
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP)/placed.def
cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
early-top: $(TOP)/placed.def
	signoff run signoff/scu.toml --early $<
timing-top-place: $(TOP_RESULTS)/3_place.odb
	$(call one_corner,scu,WC,$(TOP)/timing/3_place,$<,0,report,scu_func.sdc)
	$(call one_corner,scu,BC,$(TOP)/timing/3_place,$<,0,report,scu_func.sdc)

# track use of the spine by vertical cut, on the global routes
SPINE_HEIGHT = $(shell awk -F'= *' '/^export SPINE_HEIGHT/ { print $$2 }' flow/scu/config.mk)
ENGINE_HEIGHT = $(shell awk '$$1 == "SIZE" { print $$4; exit }' $(ENGINE_VIEWS)/scu_engine.lef)
.PHONY: spine-cuts-top
spine-cuts-top: $(TOP_RESULTS)/5_1_grt.odb
	@mkdir -p $(TOP)/reports
	CUT_DB=$< SPINE_Y0=$$(echo "6 + $(ENGINE_HEIGHT)" | bc) SPINE_Y1=$$(echo "6 + $(ENGINE_HEIGHT) + $(SPINE_HEIGHT)" | bc) \
	SPINE_LIMIT=70 CUT_STEP=10 TOP_SIGNAL_LAYER=M7 \
	$(LAYOUT_EXE) -exit flow/scripts/spine_cuts.tcl > $(TOP)/reports/spine_cuts.txt 2>&1; \
	status=$$?; grep -v "^read " $(TOP)/reports/spine_cuts.txt; exit $$status

# proof that the functional constraints' scan cut holds, on the placed
# netlist with its scan flops
prove_scan_cut = PROOF_DB=$(2) PROOF_SDC=$(SCU_ROOT)/constraints/$(3) \
    PROOF_LIBS="$(call orfs_var,$(1),WC_LIB_FILES)" $(LAYOUT_EXE) -exit $(SCU_ROOT)/flow/scripts/prove_scan_cut.tcl

.PHONY: prove-scan-cut-engine prove-scan-cut-top
prove-scan-cut-engine: $(ENGINE_RESULTS)/3_place.odb
	$(call prove_scan_cut,scu_engine,$<,scu_engine_func.sdc) 2>&1 | grep "^scan cut" ; exit $${PIPESTATUS[0]}

prove-scan-cut-top: $(TOP_RESULTS)/3_place.odb
	$(call prove_scan_cut,scu,$<,scu_func.sdc) 2>&1 | grep "^scan cut" ; exit $${PIPESTATUS[0]}

# equivalence of the synthesized engine with its RTL
.PHONY: equivalence-engine
equivalence-engine: $(ENGINE)/synth/scu_engine.v
	$(EQUIVALENCE_SCRIPT) $(ENGINE)/equivalence scu_engine $< $(ENGINE)/synth/stages "$(ENGINE_RTL)" \
	    "$(SYNTH_CELL_LIBS) $(ENGINE_SRAM_LIBS)" "clk" "" "" $(FLOW_THREADS)

.PHONY: timing-top-grt
timing-top-grt: $(TOP_RESULTS)/5_1_grt.odb
	$(call one_corner,scu,WC,$(TOP)/timing/5_1_grt,$<,1,report,scu_func.sdc)
	$(call one_corner,scu,BC,$(TOP)/timing/5_1_grt,$<,1,report,scu_func.sdc)

# scan shift and capture at the top, with the engines' test-mode views
.PHONY: timing-top-shift
timing-top-shift: $(TOP_RESULTS)/5_1_grt.odb $(ENGINE_SHIFT_VIEWS)/scu_engine_ss.lib
	$(call one_corner,scu,WC,$(TOP)/timing/5_1_grt_shift,$<,1,report,scu_shift.sdc,$(ENGINE_SHIFT_VIEWS))
	$(call one_corner,scu,BC,$(TOP)/timing/5_1_grt_shift,$<,1,report,scu_shift.sdc,$(ENGINE_SHIFT_VIEWS))
