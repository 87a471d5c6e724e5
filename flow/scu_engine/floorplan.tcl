# Engine floorplan hook
# Runs after the outline is made: pins, then the scan flops.

# release the registers held through dead-logic removal
set registers [get_cells -filter "is_sequential == true" *]
unset_dont_touch $registers

source $::env(FLOW_DIR)/scu_engine/pins.tcl
source $::env(FLOW_DIR)/scripts/scan_swap.tcl
