# Rows, taps and end caps at the top
# Rows are cut around every macro by the usual halo, then wherever no cell
# may stand: in the PLL's keep-out ring, and outside the spine but for the
# south channel, where the AHB port stands next to its pins. Cells along the
# die's edges or in the north channel would draw the AXI port buffers, and
# their wires, away from the spine and down the channel instead of over the
# engines on M7.

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set die [$block getDieArea]

# remove the part of every row that lies inside a box (database units)
proc cut_rows_in {block x0 y0 x1 y1} {
    set cut 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1} continue
        if {[$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} continue
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set row_x0 [$row_box xMin]
        set row_x1 [$row_box xMax]
        set y [$row_box yMin]
        odb::dbRow_destroy $row
        set west_sites [expr {($x0 - $row_x0) / $step}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $row_x0 $y $orient HORIZONTAL $west_sites $step
        }
        set east_start [expr {$row_x0 + (($x1 - $row_x0 + $step - 1) / $step) * $step}]
        set east_sites [expr {($row_x1 - $east_start) / $step}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $step
        }
        incr cut
    }
    return $cut
}

# PLL keep-out ring
set ring [expr {round($::env(PLL_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set box [[$block findInst u_pll] getBBox]
set count [cut_rows_in $block [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
    [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
puts "PLL keep-out: $count rows cut"

# outside the spine, but for the south channel
set south [[$block findInst u_engine_2] getBBox]
set north [[$block findInst u_engine_0] getBBox]
set east [[$block findInst u_engine_3] getBBox]
set count [cut_rows_in $block [$die xMin] [$north yMin] [$die xMax] [$die yMax]]
incr count [cut_rows_in $block [$die xMin] [$die yMin] [$south xMax] [$south yMax]]
incr count [cut_rows_in $block [$east xMin] [$die yMin] [$die xMax] [$south yMax]]
incr count [cut_rows_in $block [$die xMin] [$die yMin] [$die xMax] [$south yMin]]
puts "outside the spine: $count rows cut"

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
