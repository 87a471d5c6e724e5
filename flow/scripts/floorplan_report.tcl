# Floorplan figures
# Standard-cell utilization is the area of the cells, taps included, over the
# area of the rows that are left once the macros and their halos are cut out.

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

# area of the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / $scale / $scale}]
}

# area of the cells and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set die [$block getDieArea]
set die_area [expr {[$die dx] * [$die dy] / $scale / $scale}]
puts [format "floorplan: die %.2f x %.2f um, %.0f um2" [expr {[$die dx] / $scale}] [expr {[$die dy] / $scale}] $die_area]
puts [format "floorplan: macros %.0f um2, rows %.0f um2, cells %.0f um2" $macro_area $row_area $cell_area]
puts [format "floorplan: standard-cell utilization %.1f%%" [expr {100.0 * $cell_area / $row_area}]]
