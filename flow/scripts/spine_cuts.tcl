# Spine track use by vertical cut
# For each vertical cut through the spine, the free tracks of the horizontal
# routing layers (those not under a macro's obstruction, a routing blockage or
# a supply wire) are set against the global routes that cross the cut there.
# A cut may use at most SPINE_LIMIT percent of its tracks.

read_db $::env(CUT_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set y0 [expr {round($::env(SPINE_Y0) * $scale)}]
set y1 [expr {round($::env(SPINE_Y1) * $scale)}]
set limit $::env(SPINE_LIMIT)
set step [expr {round($::env(CUT_STEP) * $scale)}]
set die [$block getDieArea]

# horizontal routing layers up to the top signal layer
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne "HORIZONTAL"} continue
    if {[$layer getRoutingLevel] > [[$tech findLayer $::env(TOP_SIGNAL_LAYER)] getRoutingLevel]} continue
    if {[$layer getRoutingLevel] < [[$tech findLayer M2] getRoutingLevel]} continue
    lappend layers $layer
}

# shapes that close tracks, by layer: macro obstructions, blockages, supply wires
set closed {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    foreach obstruction [$master getObstructions] {
        set name [[$obstruction getTechLayer] getName]
        dict lappend closed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    dict lappend closed [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            dict lappend closed [[$wire getTechLayer] getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}

# route pieces on horizontal layers
set pieces {}
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict lappend pieces [[$guide getLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

puts [format "%8s %10s %10s %8s" "cut_um" "tracks" "routes" "use_pct"]
set worst 0.0
set over 0
for {set x [expr {[$die xMin] + $step}]} {$x < [$die xMax]} {incr x $step} {
    set tracks 0
    set routes 0
    foreach layer $layers {
        set name [$layer getName]
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        set shut {}
        if {[dict exists $closed $name]} {
            foreach box [dict get $closed $name] {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $x && $bx1 >= $x} { lappend shut [list $by0 $by1] }
            }
        }
        foreach y [$grid getGridY] {
            if {$y <= $y0 || $y >= $y1} continue
            set free 1
            foreach span $shut {
                if {$y >= [lindex $span 0] && $y <= [lindex $span 1]} { set free 0; break }
            }
            incr tracks $free
        }
        if {[dict exists $pieces $name]} {
            foreach box [dict get $pieces $name] {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 < $x && $bx1 > $x && $by1 > $y0 && $by0 < $y1} { incr routes }
            }
        }
    }
    set use [expr {$tracks ? 100.0 * $routes / $tracks : 100.0}]
    set worst [expr {max($worst, $use)}]
    if {$use > $limit} { incr over }
    puts [format "%8.1f %10d %10d %8.1f" [expr {$x / $scale}] $tracks $routes $use]
}
puts [format "spine cuts: worst %.1f%% of the tracks, %d cuts above %s%%" $worst $over $limit]
if {$over} { exit 1 }
