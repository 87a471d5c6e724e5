# Top macro placement and the PLL keep-out
# The engines stand 2x2 around the spine, each turned so that its spine edge
# and inner corner face the die's center. The banks stand upright in the spine,
# two on each side of the crossbar with their pin edges toward it. The PLL is
# fixed in the south half of the spine, west of the banks.

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $scale}]
set edge_x $::env(EDGE_X)
set edge_y $::env(EDGE_Y)
set channel $::env(ENGINE_CHANNEL)
set spine $::env(SPINE_HEIGHT)

proc size_of {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set master [$inst getMaster]
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    return [list [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}]]
}

# place a macro, snapped so that its pins lie on the routing tracks
proc fix_macro {block name orientation x y} {
    set inst [$block findInst $name]
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    lassign [$inst getLocation] placed_x placed_y
    puts [format "placed %-12s %-4s at %8.3f %8.3f" $name $orientation [expr {$placed_x / $scale}] [expr {$placed_y / $scale}]]
}

# engines
lassign [size_of $block u_engine_0] engine_width engine_height
set east_x [expr {$edge_x + $engine_width + $channel}]
set north_y [expr {$edge_y + $engine_height + $spine}]
fix_macro $block u_engine_2 R0 $edge_x $edge_y
fix_macro $block u_engine_3 MY $east_x $edge_y
fix_macro $block u_engine_0 MX $edge_x $north_y
fix_macro $block u_engine_1 R180 $east_x $north_y

# pull an east engine west by a track until the channel is no wider than set,
# since snapping to the tracks can widen it by a few nm
proc close_channel {block west east orientation x y channel} {
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    for {set try 0} {$try < 4} {incr try} {
        set gap [expr {([[[$block findInst $east] getBBox] xMin] - [[[$block findInst $west] getBBox] xMax]) / $scale}]
        if {$gap <= $channel + 1e-6} { return }
        set x [expr {$x - 0.048}]
        fix_macro $block $east $orientation $x $y
    }
    error "the channel between $west and $east stays wider than $channel um"
}
close_channel $block u_engine_2 u_engine_3 MY $east_x $edge_y $channel
close_channel $block u_engine_0 u_engine_1 R180 $east_x $north_y $channel

# banks, pin edges toward the crossbar at the spine's center
set spine_y [expr {$edge_y + $engine_height}]
set center_x [expr {$die_width / 2.0}]
lassign [size_of $block u_bank_0.u_ram] bank_width bank_height
set bank_y [expr {$spine_y + ($spine - $bank_height) / 2.0}]
fix_macro $block u_bank_0.u_ram MY [expr {$center_x - 116.0}] $bank_y
fix_macro $block u_bank_1.u_ram MY [expr {$center_x - 38.0 - $bank_width}] $bank_y
fix_macro $block u_bank_2.u_ram R0 [expr {$center_x + 38.0}] $bank_y
fix_macro $block u_bank_3.u_ram R0 [expr {$center_x + 116.0 - $bank_width}] $bank_y

# PLL in the spine's south half
lassign [size_of $block u_pll] pll_width pll_height
set pll_x $::env(PLL_ORIGIN_X)
set pll_y [expr {$spine_y + $::env(PLL_SPINE_OFFSET)}]
fix_macro $block u_pll R0 $pll_x $pll_y
set pll_box [[$block findInst u_pll] getBBox]
set pll_x [expr {[$pll_box xMin] / $scale}]
set pll_y [expr {[$pll_box yMin] / $scale}]

# no cells within the keep-out ring around the PLL
set ring $::env(PLL_KEEPOUT)
set keep_x0 [expr {$pll_x - $ring}]
set keep_y0 [expr {$pll_y - $ring}]
set keep_x1 [expr {$pll_x + $pll_width + $ring}]
set keep_y1 [expr {$pll_y + $pll_height + $ring}]
create_blockage -region [list $keep_x0 $keep_y0 $keep_x1 $keep_y1]
puts [format "PLL keep-out %.1f %.1f %.1f %.1f" $keep_x0 $keep_y0 $keep_x1 $keep_y1]

# no signal wire over the keep-out ring, but for a corridor in front of each pin
# A corridor is 1 um wide and open on every layer, so that a pin's wire can
# change layers in it: REFCLK's corridor ends at the engine below, which only
# M7 crosses.
proc dbu {value} { return [expr {round($value * double([[ord::get_db_block] getDbUnitsPerMicron]))}] }
set tech [[ord::get_db] getTech]
set corridors {}
foreach mterm [[[$block findInst u_pll] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set middle_x [expr {$pll_x + ([$box xMin] + [$box xMax]) / 2.0 / $scale}]
    set middle_y [expr {$pll_y + ([$box yMin] + [$box yMax]) / 2.0 / $scale}]
    lappend corridors [list $middle_x $middle_y]
}
set strips [list \
    [list south $keep_x0 $keep_y0 $keep_x1 $pll_y] \
    [list north $keep_x0 [expr {$pll_y + $pll_height}] $keep_x1 $keep_y1] \
    [list west $keep_x0 $pll_y $pll_x [expr {$pll_y + $pll_height}]] \
    [list east [expr {$pll_x + $pll_width}] $pll_y $keep_x1 [expr {$pll_y + $pll_height}]]]
set blocked 0
foreach strip $strips {
    lassign $strip side x0 y0 x1 y1

    # cut the strip at the corridors of the pins on this side
    set cuts {}
    foreach corridor $corridors {
        lassign $corridor px py
        switch $side {
            south { if {$py < $pll_y + 1} { lappend cuts $px } }
            north { if {$py > $pll_y + $pll_height - 1} { lappend cuts $px } }
            west { if {$px < $pll_x + 1} { lappend cuts $py } }
            east { if {$px > $pll_x + $pll_width - 1} { lappend cuts $py } }
        }
    }
    set start [expr {$side in {south north} ? $x0 : $y0}]
    set stop [expr {$side in {south north} ? $x1 : $y1}]
    foreach cut [concat [lsort -real $cuts] [list [expr {$stop + 0.5}]]] {
        set end [expr {min($cut - 0.5, $stop)}]
        if {$end > $start} {
            foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
                set layer [$tech findLayer $layer_name]
                if {$side in {south north}} {
                    odb::dbObstruction_create $block $layer [dbu $start] [dbu $y0] [dbu $end] [dbu $y1]
                } else {
                    odb::dbObstruction_create $block $layer [dbu $x0] [dbu $start] [dbu $x1] [dbu $end]
                }
                incr blocked
            }
        }
        set start [expr {$cut + 0.5}]
    }
}
puts "PLL keep-out: $blocked routing blockages on M1 to M7, [llength $corridors] pin corridors"

# ring stations, one each side of the banks above the PLL keep-out
proc region_for {block name pattern x0 y0 x1 y1 args} {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    foreach box $args {
        lassign $box bx0 by0 bx1 by1
        odb::dbBox_create $region [dbu $bx0] [dbu $by0] [dbu $bx1] [dbu $by1]
    }
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "region %s: %d cells in %.1f %.1f %.1f %.1f" $name $count $x0 $y0 $x1 $y1]
}
set station_y0 $keep_y1
set station_y1 [expr {$spine_y + $spine}]
region_for $block ring_station_0 u_ring_station_0.* $keep_x1 $station_y0 [expr {$keep_x1 + 8.0}] $station_y1
region_for $block ring_station_1 u_ring_station_1.* [expr {$center_x + 116.0}] $station_y0 [expr {$center_x + 124.0}] $station_y1

# refill engine in the spine's north band above the banks, where the AXI
# wires come down on M7 from the north edge
set band_y0 [expr {$bank_y + $bank_height + 2.0}]
region_for $block refill_engine u_refill_engine.* [expr {$center_x - 100.0}] $band_y0 \
    [expr {$center_x + 100.0}] [expr {$spine_y + $spine}]
