# Keep every register through the floorplan step
# Synthesis keeps each register of the RTL, also those that only feed each
# other and no output. The floorplan step removes such dead logic, so every
# flop is held until that step is done; the floorplan hook releases them.

set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} { lappend held [$inst getName] }
}
set_dont_touch [get_cells $held]
puts "keep registers: [llength $held] registers held through dead-logic removal"
