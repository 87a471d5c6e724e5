# Cells that a step adds inside a placement region
# The detailed placer keeps every cell of no group out of a region, and so
# moved the repair, port and clock buffers that a step had put inside the
# refill engine's region to the region's edges: a slew buffer 28 um off its
# AXI pin, leaf buffers of the clock tree to the south edge of their 50 um
# clusters (runs/top-place.rst, top-21). Once this script is sourced, each
# detailed placement in the session first lets every placed cell inside a
# region that belongs to no group join the region's group.

proc join_region_members {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        set groups [$region getGroups]
        if {[llength $groups] != 1} {
            error "region [$region getName] has [llength $groups] groups, not one"
        }
        set group [lindex $groups 0]
        set boxes [$region getBoundaries]
        set count 0
        foreach inst [$block getInsts] {
            if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
            if {![$inst isPlaced] || [$inst isFixed]} { continue }
            set box [$inst getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach boundary $boxes {
                if {$x >= [$boundary xMin] && $x <= [$boundary xMax] &&
                    $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
                    $group addInst $inst
                    incr count
                    break
                }
            }
        }
        puts "region [$region getName]: $count cells inside it joined its group"
    }
}

if {[info commands ::detailed_placement_of_tool] eq ""} {
    rename ::detailed_placement ::detailed_placement_of_tool
    proc ::detailed_placement {args} {
        join_region_members
        uplevel 1 [list ::detailed_placement_of_tool {*}$args]
    }
}
