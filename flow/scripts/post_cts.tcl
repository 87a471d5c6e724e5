# Repair after the clock tree
# The port budgets follow the built tree, so the constraints are read again
# once it stands, and timing is repaired against them.

set ::clock_tree_built 1
source $::env(SCU_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
