# Setup repair at placement, before the detailed placement
# Without it the placement was 173 ps short at SS on the AXI write data, whose
# buffers global placement had left outside the refill engine's region
# (runs/top-place.rst, top-21). The clocks are still ideal here; hold is
# repaired after the tree. The margins are those of the repair after the
# tree (SETUP_SLACK_MARGIN and TNS_END_PERCENT in config.mk), which the
# stock flow does not pass to this step.
source $::env(FLOW_DIR)/scripts/region_members.tcl

# Each port keeps the buffer that placement gave it: the net between a port
# and its own buffer is left to no repair from here on. Without that the
# repairs took the buffers of 283 ports off, and the ECO's buffers for them
# stood 160 um from their AXI pins (top-21).
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} { continue }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} { continue }
    $net setDoNotTouch 1
    incr kept
}
puts "port buffers kept: $kept"

# the stock step reads no list of barred cells before this hook
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
