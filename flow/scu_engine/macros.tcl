# Engine SRAM placement
# Drawn at R0 with the spine to the north and the inner corner to the east.
# The value SRAMs stand at the west edge and the chunk SRAMs along the south
# edge, each pair mirrored so that both pin edges face one channel. The output
# SRAM follows at the south edge with its pins facing the logic to its east.

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / $scale}]
set core_y [expr {[$core yMin] / $scale}]
set channel $::env(SRAM_PIN_CHANNEL)
set back_gap $::env(SRAM_BACK_GAP)

# find the SRAMs by their views, in instance name order
proc srams_of {block master_name count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    set found [lsort -dictionary $found]
    if {[llength $found] != $count} { error "expected $count $master_name, found [llength $found]: $found" }
    return $found
}

proc width_of {block name} {
    set master [[$block findInst $name] getMaster]
    return [expr {[$master getWidth] / double([$block getDbUnitsPerMicron])}]
}

proc put_sram {block name orientation x y} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "placed %-50s %-4s at %8.3f %8.3f" $name $orientation $x $y]
}

set values [srams_of $block fakeram_256x128 2]
set chunks [srams_of $block fakeram_256x64 4]
set output [srams_of $block fakeram7_64x256 1]

# value pair at the west edge
set x $core_x
set value_width [width_of $block [lindex $values 0]]
put_sram $block [lindex $values 0] MY $x $core_y
put_sram $block [lindex $values 1] R0 [expr {$x + $value_width + $channel}] $core_y
set x [expr {$x + 2 * $value_width + $channel + $back_gap}]

# chunk pairs along the south edge, scanners 0 and 1, then 2 and 3
set chunk_width [width_of $block [lindex $chunks 0]]
foreach {west east} $chunks {
    put_sram $block $west MY $x $core_y
    put_sram $block $east R0 [expr {$x + $chunk_width + $channel}] $core_y
    set x [expr {$x + 2 * $chunk_width + $channel + $back_gap}]
}

# output SRAM, pins to the east
put_sram $block [lindex $output 0] MY $x $core_y
