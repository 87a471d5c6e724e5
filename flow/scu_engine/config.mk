# Engine partition layout settings
# SCU_ROOT and SCU_BUILD come from flow/flow.mk.

export DESIGN_NAME = scu_engine
export DESIGN_NICKNAME = scu_engine
export PLATFORM = asap7
export FLOW_DIR = $(SCU_ROOT)/flow

# netlist and constraints
export SYNTH_NETLIST_FILES = $(SCU_BUILD)/scu_engine/synth/scu_engine.v
export SDC_FILE = $(SCU_ROOT)/constraints/scu_engine_layout.sdc
export SCU_SDC_FILE = $(SDC_FILE)

# cells: low and regular threshold, slow and fast corners
# The first flavour gives the taps, fill and clock buffers.
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = WC BC
export SRAM_VIEWS = fakeram_256x64 fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_VIEWS),$(PLATFORM_DIR)/lef/$(sram).lef)
export SRAM_LIBS = $(foreach sram,$(SRAM_VIEWS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TC_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY = fakeram.*

# floorplan
# The outline holds the seven SRAMs, their pin channels and the cells of the
# synthesis at 63% of the rows (runs/engine-place.rst). It is low and wide
# so that the top keeps a 190 um spine within 1.3 : 1.
export DIE_AREA = 0 0 260 103
export CORE_AREA = 1.08 1.08 258.92 101.92
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/keep_registers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scu_engine/floorplan.tcl
export SCAN_EXCLUDE =

# macros
# Rows stop 4 um from an SRAM's side, so that no row is left in an 8 um pin
# channel or in the gap between two SRAM backs.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scu_engine/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export SRAM_PIN_CHANNEL = 8.0
export SRAM_BACK_GAP = 4.0

# power grid
export PDN_TCL = $(FLOW_DIR)/scu_engine/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/floorplan_report.tcl

# placement
export PLACE_DENSITY = 0.70
export SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/pre_cts.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# ---------------------------------------------------------------------------
# Detailed route, fill and final report (flow/backend.mk)

# detailed route
# The kit has no antenna rules, so the router's antenna loop stays off.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 64

# metal fill
# The platform gives ASAP7 no fill rules, so no metal fill is drawn. Fill
# cells come from the platform's list of fillers and decaps.
export USE_FILL = 0

# final report, with the extracted parasitics read into each corner
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_corners.tcl
