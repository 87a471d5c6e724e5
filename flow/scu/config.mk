# Top level layout settings
# SCU_ROOT and SCU_BUILD come from flow/flow.mk.

export DESIGN_NAME = scu
export DESIGN_NICKNAME = scu
export PLATFORM = asap7
export FLOW_DIR = $(SCU_ROOT)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SCU_BUILD)/scu/synth/scu.v
export SDC_FILE = $(SCU_ROOT)/constraints/scu_layout.sdc
export SCU_SDC_FILE = $(SDC_FILE)

# cells, banks, the engine's views and the PLL's views
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = WC BC
export ENGINE_VIEWS = $(SCU_BUILD)/scu_engine/views
export PLL_VIEWS = $(SCU_ROOT)/views/pll
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(ENGINE_VIEWS)/scu_engine.lef $(PLL_VIEWS)/analog_pll.lef
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
    $(ENGINE_VIEWS)/scu_engine_ss.lib $(PLL_VIEWS)/analog_pll_ss.lib
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
    $(ENGINE_VIEWS)/scu_engine_tt.lib $(PLL_VIEWS)/analog_pll_tt.lib
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
    $(ENGINE_VIEWS)/scu_engine_ff.lib $(PLL_VIEWS)/analog_pll_ff.lib
# The engine's routed GDS is merged into the top's. The banks and the PLL
# have no layout here, only their abstracts.
export ADDITIONAL_GDS = $(SCU_BUILD)/scu_engine/final.gds
export GDS_ALLOW_EMPTY = fakeram.*|analog_pll

# floorplan
# The engines stand 2x2 around a 190 um spine, with 12 um between the engine
# columns, 8 um at the west and east edges and 6 um at the south and north
# edges. The die follows from the engine's outline. The spine's height is set
# so that no vertical cut through it uses more than 70% of its horizontal
# tracks in global route; at 140 um the cuts through the crossbar used up to
# 90% (runs/top-place.rst).
export ENGINE_SIZE := $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ENGINE_VIEWS)/scu_engine.lef)
export EDGE_X = 8
export EDGE_Y = 6
export ENGINE_CHANNEL = 12
export SPINE_HEIGHT = 190
export DIE_AREA := $(shell echo $(ENGINE_SIZE) | awk '{ print 0, 0, 2 * $$1 + 2 * $(EDGE_X) + $(ENGINE_CHANNEL), 2 * $$2 + 2 * $(EDGE_Y) + $(SPINE_HEIGHT) }')
export CORE_AREA := $(shell echo $(DIE_AREA) | awk '{ print 1.08, 1.08, $$3 - 1.08, $$4 - 1.08 }')
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scu/floorplan.tcl
export SCAN_EXCLUDE = u_core_clock_mux.* u_*reset_sync.* *sync.first*

# macros and the PLL keep-out
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scu/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PLL_ORIGIN_X = 60
# The PLL stands 12 um above the spine's south edge, not 8, so that a 4 um lane
# stays open between its keep-out and the engine below: REFCLK's corridor
# opens downwards only, and through the lane the reference reaches its other
# sinks. With the keep-out on the engine's edge the router took REFCLK's net
# through the PLL (runs/top-place.rst).
export PLL_SPINE_OFFSET = 12
export PLL_KEEPOUT = 8

# power grid
export TAPCELL_TCL = $(FLOW_DIR)/scu/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scu/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/floorplan_report.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scu/layer_rc.tcl

# placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 12
# Chains 0 to 7 pass the engines and are joined in the RTL.
export SCAN_GROUPS = 8:core,ref_clk 9:core,ref_clk 10:fab_clk 11:fab_clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
# Setup is repaired once more before the detailed placement, and every
# detailed placement from there on lets the cells that a step put inside a
# region join it (runs/top-place.rst, top-21).
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scu/place_repair.tcl

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/scu/pre_cts.tcl
# The tree is bounded in skew, the engines' own trees counted from their
# views. Unbounded, it spread the top's registers over 200 ps (top-15),
# against a limit of 120 ps across all sinks. The tree builder reaches about
# 50 ps at its tightest, so the bound is set below that.
export CTS_ARGS = -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} -max_skew 35
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
# Hold is padded 25 ps deep after the tree: with the global routes'
# parasitics, ends padded 10 ps deep missed by up to 9 ps (top-14).
export HOLD_SLACK_MARGIN = 25
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# routing: signals up to M7, M8 and M9 for the supply mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(FLOW_DIR)/scu/fastroute.tcl
# No repair at global route yet: with the routes' parasitics the repair
# buffered some 30,000 nets into and over the engines and banks, and the
# routes that followed overflowed (runs/top-place.rst).
export SKIP_INCREMENTAL_REPAIR = 1

# ---------------------------------------------------------------------------
# Detailed route, fill and final report (flow/backend.mk)

# detailed route
# The kit has no antenna rules, so the router's antenna loop stays off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 64

# metal fill
# The platform gives ASAP7 no fill rules, so no metal fill is drawn.
export USE_FILL = 0

# final report, with the extracted parasitics read into each corner
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_corners.tcl
